Run record 19: the four-stage derivative (release 3.0)
======================================================

Release 3.0 is release 1.4 with a fourth noise stage, laid out in an outline of its own at 13.02 ns. The plan, the outline's arithmetic and the floorplan are in the specification, section Four-stage derivative. This record covers the digest of release 2.0 taken before the first flow change, the size count, the floorplan trials D1 to D4, the closure runs D5 to D7 and the antenna run A1, and the sign-off and release runs (runs/runs.rst, rows D1 to A1 and 45 onwards).

Release 2.0's digest
--------------------

Before the first flow change, release 2.0 was rebuilt at 0500e63 in a clean clone with an empty build folder (``make spare-plan``, ``grade-start``, ``grade-layout``). Its final DEF was ``192634299d6c...``, run 42's, and that digest is now checked by ``make signoff-92m``. After the floorplan, pin and floorplan-check changes (fefcdb8) the same clone rebuilt release 2.0 to that digest again, and releases 1.1 to 1.4 to theirs (683474c8, 2fc415f4, 77593c0b, a3e3f9f5).

Size
----

=======================  ================  ================
figure                   release 1.4       release 3.0
=======================  ================  ================
synthesized cells        36,636            39,482
cell area at sizing      363,914 um2       392,787 um2
flip-flops               7,105             7,659
macros                   8                 10
placed cells             40,400 (planned)  43,803
=======================  ================  ================

The placed count is that of the committed floorplan's placement (D4's floorplan), 1.9% over the planned 43,000, so the planned size was corrected to 43,800. D1's placed count was not taken.

Floorplan trials
----------------

The core is 2,659.72 x 2,129.76 um by release 1.0's rule. Before D1 the arrangement was worked out as follows. Widths: lane tiles 370 um, capture channel 150 um, four stage columns of 479.78 um (1,919.1 um), three gaps of 60 um and 20 um of east margin make 2,639 um, with 20.6 um left. Heights: 20 um of edge margin, 20 um over the tables, the tables (416.54 um), a 250 um strip, the field of two stage SRAMs and a 120 um channel (915 um) and a 10 um halo leave a south band of 496 um, so the lane pitch is 124 um and a 370 um tile keeps release 1.4's 44,483 um2. The tables with a 60 um gap east of each take 1,486 um of the north band, at its east end in D1 and beside the channel at its west end in D2.

=====  =============================================  ==================  ==============  =====================  ==================  ===================
trial  arrangement                                    placed slack (ss)   GR edges full   stage-to-stage net     table port-1 net    after routing
=====  =============================================  ==================  ==============  =====================  ==================  ===================
D1     tables east, register port beside the channel  -1.29 ns            229             1,029 um               620 um              +0.157 ns after ECO
D2     tables west, register port east of them        +0.23 ns            803             1,616 um               1,098 um            not routed
D3     D1 with the gaps taking the leftover width     -0.74 ns            11              not measured           not measured        +0.652 ns after ECO
D4     D3 with the register port west of the tables   +0.67 ns            8               not measured           not measured        +1.02 ns routed
=====  =============================================  ==================  ==============  =====================  ==================  ===================

Slack is the flow's own at ss_100C_1v60, and "GR edges full" counts global-route edges at the adjusted capacity, every one with free tracks, so no trial overflowed. No trial had congestion at the lane tiles' east edge. D1's and D2's worst placed paths ran from ``core_rst_n`` to the register port and to lane 1, under the 6.5 ns bound on reset paths. D1's congestion sat in the gaps between stage columns at the upper row's bottom edge, where the logic channel's stage logic reaches the north band, and its ECO stage left 13 slew violations on repair buffers routed round it. D2 doubled the stage-to-stage and table nets and spread congestion into the south band, so D1's arrangement was kept and D3 and D4 mended its two faults (design review DF1, DF2).

Closure
-------

===  =========================================================  ==================  ==================  ========================================
run  change                                                     ECO setup (ss)      ECO hold            what it showed
===  =========================================================  ==================  ==================  ========================================
D5   D4 in the main build (e8cddd4)                             +1.017 ns           +0.069 ns           partial sign-off: 148 clock pins over 150 ps at tt, one antenna net
D6   lane clock buffers join their fence                        +0.817 ns           +0.066 ns           120 lane 0 clock pins still over 0.22 ns at ss
D7   and move to their loads' centre                            +1.045 ns           +0.032 ns           no lane clock pin over 0.22 ns at ss
===  =========================================================  ==================  ==================  ========================================

D5's partial sign-off run (slack, clocks, layout checks on the final layout without spares) passed ``slack`` in both modes at every corner and failed ``clocks`` on clock-pin slew at tt_025C_1v80, 171.83 ps at ``u_lane0.u_buffer.storage[8][1]`` with 148 of 7,679 pins over, and ``antenna`` on ``net583`` at stage 0's history ``addr1[4]`` (side-area ratio 520.53 against 400). Read with the flow's own parasitics at ss, the worst lane clock pins were driven by ``clkbuf_8`` leaves at x 373 um, the tile's east edge, from registers at x 126 to 176 um (DF3). D7 added the ECO stage's upsizing of clock drivers over 0.22 ns at ss, which found none.

The antenna step was run on D5's final layout as run A1: OpenROAD's check named ``addr1[4]`` of stage 0's history SRAM, the step put ``antenna_buffer_012095`` 5 um north of it, and the check after named no pin. On the released layout the check named no pin, and the step placed no buffer.

Clock tree
----------

Run 45, the first layout to pass the sign-off command, failed the project's clock-tree check: ``core_clk`` had 3.540 ns of insertion against 3.5 ns and 0.587 ns of skew at ss_100C_1v60 with OCV. Its latest branch ran through ten levels, one of them an ``inv_2`` at a fanout of one (0.26 ns). Each attempt below was taken to the tree step, and the chosen ones through routing to the clock-tree check, with parasitics extracted as sign-off extracts them.

=====  =============================================  ====================  ===========================
run    tree                                           tree step (ns)        check on the routed layout
=====  =============================================  ====================  ===========================
45     release 1.4's settings                         3.00 to 3.10          3.540 ns, 0.587 ns
D8     no inv_1, inv_2, buf_1, buf_2, clkbuf_1        2.47 to 2.59          3.153 ns, 0.793 ns
D9     slew aim 0.20 ns, every cell                   2.76 to 2.96          not routed
D10    D8 and no cell under size 8                    2.81 to 2.97          3.368 ns, 0.587 ns
D11    D8 with a skew bound of 0.2 ns                 3.51 to 3.64          stopped
D12    D8 with no skew on purpose                     2.47 to 2.59 (same)   not routed
D13    D8 with no skew spent on data paths            2.47 to 2.59 (same)   not routed
=====  =============================================  ====================  ===========================

The trials' settings are in ``four_stage/trials`` (D8 ``tree_cells.tcl``, D9 ``tree_slew.tcl``, D11 to D13 on D8's cells), and D10's are the derivative's own settings. D8's skew came from a ``buf_4`` on a long level-5 net (0.14 pF), which put 0.60 ns of slew on the inputs of two level-6 buffers and made stage 3's coefficient registers the latest at 3.153 ns, against 2.55 ns for the earliest. The ECO stage's skew balancing, as release 2.0 uses it, would have put a buffer ahead of 267 of 447 leaves at an aim of 0.62 ns, so it was not used. D10 was kept. Its skew is 0.013 ns inside the limit.

Sign-off
--------

Run 45, ``signoff run signoff/iqi_4stage.toml --record`` on the working build at 7c35961 (DEF 6aff092b), passed every check with the record rows written: ``SIGNOFF PASS iqi-4stage: 31 passed; not applicable: rebuilt, levels, record`` (runs/excerpts/run45_signoff.txt). Its own clock-tree check then failed (DF9), and the tree was changed (Clock tree above). Run 48 renewed the record rows with ``--record`` on the checks that give them, on the working build of the final tree (DEF 914a6934): setup slack had risen from +1.044 to +1.592 ns, past the record's 2% of the period, and the other recorded figures moved by under 0.6% (runs/excerpts/run48_record.txt).

Run 49 is ``make signoff-4stage`` in a clean clone with an empty build folder, started at 097bd64 and advanced to 690a329, which changes only ``runs/signoff.csv``, during its hand-off step, before the sign-off run read the file. Releases 1.1 to 1.4 were rebuilt to their digests and the derivative's layout to the working build's DEF (914a6934). Every check of its sign-off step passed but ``faults``: 31 passed, and each of the four faults stopped with "the project could not be copied: [Errno 28] No space left on device", because the disk had been filled by build folders of earlier runs kept on the machine (runs/excerpts/run49_signoff.txt). Its hand-off, the view reading (every data port group within 0.005 ns of flat timing), every own check (floorplan, Gray buses, clock trees, scan shift, four-state reset, spares) and the property check passed, and make exited with an error because of the sign-off step. After the old build folders were removed, run 51 ran ``faults`` alone on run 49's build: the four faults, the lane-reset property fault and the three spare faults on the derivative's DEF, each failed its check as it must (``PASS faults 4 of 4``, runs/excerpts/run51_faults.txt).

Run 50, ``signoff run signoff/iqi_4stage.toml --release`` on run 49's build with its own output folder, ran at the same time and failed ``faults`` in the same way (runs/excerpts/run50_release.txt). Run 52, the release bars again on run 49's build after the disk was cleared, had passed LVS and was in DRC when the session that started it ended, which stopped it; it gave no verdict.

Run 53 is ``make signoff-4stage`` again in a clean clone at adf4003 with an empty build folder, with 63 GB free on the disk at its start, in 85 minutes. Releases 1.1 to 1.4 were rebuilt to their digests and the derivative's layout came out at DEF 914a6934 again. Its sign-off step gave ``SIGNOFF PASS iqi-4stage: 32 passed; not applicable: rebuilt, levels``, ``faults`` 4 of 4 and ``record`` 22 of 22 among them, and its hand-off, the view reading (every data port group within 0.005 ns), every own check (floorplan, Gray buses, clock trees at 3.371/0.587 ns, scan netlist and shift, four-state reset, spares at 2.03% and 199.9 um) and the property check passed; make exited 0 (runs/excerpts/run53_signoff.txt). Run 55, ``signoff run signoff/iqi_4stage.toml -j 8 --release --out build/signoff_release`` on run 53's build, gave ``SIGNOFF PASS iqi-4stage: 32 passed``, its report marked as a release, in 52 minutes (runs/excerpts/run55_release.txt). Release 3.0 is signed off as commit adf4003.

Runs 54 and 56 repeat the two earlier releases' sign-off at adf4003, each in a clean clone with an empty build folder: ``make signoff-92m`` (run 54, 79 minutes) gave ``SIGNOFF PASS iqi-92m: 32 passed`` with releases 1.1 to 1.4 and release 2.0 (192634299d6c...) at their digests, the pin table equal to release 1.4's pins, and every own check, the view reading and the property check passing (runs/excerpts/run54_signoff.txt); ``make signoff`` (run 56, 81 minutes) gave ``SIGNOFF PASS iqi-1.4: 32 passed`` with releases 1.1 to 1.4 at their digests and every own check, the view reading and the property check passing (runs/excerpts/run56_signoff.txt).

Two earlier clean starts of ``make signoff-4stage`` were stopped and decided nothing: K3 at b48ccbd, once run 45's layout was seen to fail the clock-tree check, and K4 at 326b8cd, once D8's tree was seen to fail it; each was still rebuilding releases 1.1 to 1.4.

Runs 46 and 47 are ``make signoff-92m`` at 7c35961 and ``make signoff`` at 326b8cd, after the derivative's changes to the floorplan, pin, floorplan-check and tree scripts: both passed with every own check, and releases 1.1 to 1.4 and 2.0 came out at their digests (runs/excerpts/run46_signoff.txt, run47_signoff.txt). The commits after 326b8cd change only the derivative's settings, make rules, record rows and documents.

=========================  ==============  ==============  ==============
worst slack (ns)           ss_100C_1v60    tt_025C_1v80    ff_n40C_1v95
=========================  ==============  ==============  ==============
func setup                 +1.592          +4.103          +4.901
shift setup                +1.658          +3.716          +4.606
func hold                  +0.328          +0.156          +0.090
shift hold                 +0.328          +0.156          +0.090
=========================  ==============  ==============  ==============

The figures are run 48's, on the same DEF as runs 49 and 53; run 55 read setup +1.5922 ns and hold +0.0905 ns on run 53's build. The clock trees at ss_100C_1v60 with OCV: ``core_clk`` 3.371 ns of insertion and 0.587 ns of skew, the lane clocks 1.64 to 2.27 ns and at most 0.221 ns, against 3.5/0.6 and 3.0/0.5 ns. The Gray buses: bit delays up to 2.03 ns and bit skews up to 0.585 ns (lane 0's read pointer), against 6.5 and 1.0 ns. The largest clock-pin slew at tt_025C_1v80 is 128.7 ps. Power of the workload is 137.7 mW.

The layout picture of run 49 is runs/excerpts/run49_layout.png (the README's picture until release 4.0); the picture that run 53 made from its build is equal to it pixel for pixel (ImageMagick ``compare -metric AE``: 0 pixels differ), and differs only in the file's metadata.

