Parasitics and hand-off views that agree with sign-off
======================================================

Release 1.0's timing views were optimistic at the core-clock ports against flat timing with the sign-off parasitics, by up to 0.28 ns in setup and 0.15 ns in hold (runs/11). Two causes were found on the release layout (final DEF e2789466), and both are fixed at commit 3cc771f.

Extraction
----------

The flow extracted with the router's own extractor, given the kit's OpenRCX rules for each corner (``rules.openrcx.sky130A.max.calibre`` for ss_100C_1v60, ``min`` for ff, ``nom`` for tt). The sign-off command extracts with OpenROAD's extractor, the same rules files and the same corner mapping, after setting the via resistances of the kit's technology LEF (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm per cut). The flow's database held the platform's estimate values instead, 0.377 ohm for via3 and 0.0058 ohm for via4. ``scripts/spef_compare.py`` compared the flow's ss SPEF with the sign-off command's (``signoff run --only parasitics``) on the same layout, first as the flow made it, then with the kit's via resistances set in the flow's extractor.

=====================================  ===========================  ===========================  ===========================
nets                                   total C, flow / sign-off     coupling C, flow / sign-off  R, flow / sign-off
=====================================  ===========================  ===========================  ===========================
core tree, levels 0 to 4 (16 nets)     1.410 / 1.601 pF (-11.9%)    0.329 / 0.475 pF             3,237 / 3,735 ohm (-13.3%)
the same, kit's via resistances        1.410 / 1.601 pF             0.329 / 0.475 pF             3,676 / 3,735 ohm (-1.6%)
core tree leaves (427 nets)            10.296 / 8.797 pF (+17.0%)   2.216 / 2.917 pF             162,677 / 168,738 ohm
six longest signal nets                1.783 / 1.789 pF (-0.3%)     0.776 / 0.880 pF             12,629 / 13,322 ohm (-5.2%)
the same, kit's via resistances        1.783 / 1.789 pF             0.776 / 0.880 pF             13,014 / 13,322 ohm (-2.3%)
``release_strobe`` port net            0.0387 / 0.0417 pF (-7.2%)   0.0069 / 0.0124 pF           88.0 / 95.4 ohm
every net (46,496)                     546.7 / 519.3 pF (+5.3%)     197.1 / 228.9 pF             5.61 / 5.84 Mohm (-3.9%)
=====================================  ===========================  ===========================  ===========================

Percentages are of the sign-off figure. The via resistances explain most of the resistance that the flow missed, about 440 of the 500 ohm on the tree's upper levels, which run on met3 and met4 through via3. The capacitance differs by net, 12 to 17% either way on clock nets, with a quarter less coupling in the flow, and neither the rules nor the via values move it. The router's extractor is a different program from OpenROAD's, and its coupling reach and context depth (``-cc_model 10 -context_depth 5``) left every figure as it was. It could not be made to agree, so the flow now extracts in OpenROAD (``flow/extract.tcl``): a session for each corner reads the layout's DEF, sets the kit's via resistances and extracts with the corner's rules. On the release layout its SPEF and the sign-off command's are the same, line for line, at all three corners. The route and ECO stages write a DEF, extract the corners side by side and read the SPEF back; the hand-off views and the clock reports rest on the same extraction. The router's timer read the sign-off SPEF within 3 ps of OpenROAD's at eleven ports.

On the new layout (run 20) the hand-off SPEF of each corner and the sign-off command's (``signoff run --only parasitics``) are again the same file but for the date line. ``spef_compare.py`` gives 0.0% on the core tree's levels 0 to 4 (1.599 pF, 3,743 ohm), its leaves (8.793 pF), the six nets above and ``release_strobe`` (1.355 pF, 10,790 ohm), and every net (519.3 pF, 228.9 pF of coupling, 5.84 Mohm).

Timing views
------------

A slow-corner view written from the sign-off parasitics still read 0.19 ns optimistic at the core-clock outputs in setup and in hold (``sample_data[0]``: 7.085 ns of setup slack at the top against 6.892 ns flat, 5.870 ns of hold against 5.680 ns), while the inputs agreed within 2 ps. Views written with the derates removed, or with both set to 1.05 or to 0.95, carried the same clock-to-output arcs to the last digit, while their setup and hold arcs moved. The writer keeps a second group of each such arc for the early side, with nominal delays too. The model writer leaves the derates out of clock-to-output arcs, so one view can't be right for setup and hold at once. OpenROAD's own model writer leaves the derates out of every arc and was not used.

``flow/view_split.py`` now writes two views from each model: a late one, with every clock-to-output delay times the constraints' late derate (1.05), for ``read_liberty -max``, and an early one, times 0.95, for ``read_liberty -min``. The setup, hold and clock-tree arcs are the writer's. Flat timing derates every cell and net of such a path by the same factor, which is why one factor stands for the arc. The script stops if the constraints' cell and net derates differ. Each view's header names its mode, corner, side, parasitics and arcs, and marks paths through the SRAMs as estimates. ``make handoff`` writes them for func at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 and for shift at ss_100C_1v60 and ff_n40C_1v95, each model in a session of its own.

Effect on the layout
--------------------

First, on the release 1.0 layout itself, OpenROAD timed the block at ss_100C_1v60 with the block's constraints twice, once with the flow's old SPEF and once with the sign-off SPEF, to see which paths move with the extraction alone:

=====  ======  ======================  ======================  =========================================================================
mode   check   worst, old SPEF (ns)    worst, sign-off (ns)    endpoints that moved most
=====  ======  ======================  ======================  =========================================================================
func   setup   +1.402                  +1.637                  phase accumulator registers up to 0.42 ns better, none more than 0.05 ns worse
func   hold    +0.359                  +0.381                  reset removal at stage 2's bus registers 0.16 ns worse, SRAM data pins up to 0.08 ns better
shift  setup   +0.392                  +0.332                  the reset bound, at antenna diodes on the reset tree, 0.11 ns worse
shift  hold    +0.412                  +0.395                  stage 0's SRAM address and scan data pins 0.12 ns worse, run-level synchronizers 0.10 ns better
=====  ======  ======================  ======================  =========================================================================

The old extraction was thus not optimistic everywhere, but it moved single paths by up to 0.4 ns either way. The moved paths were not traced net by net.

Then the flow ran on it. With the new parasitics the routed design showed one slew violation, 0.80 ns against 0.75 ns at ``u_capture_north.data_out[127]`` at ss, where release 1.0's flow (commit 82021ef, rebuilt to the ECO stage for this comparison) had shown ten slew and capacitance violations, the worst 0.77 ns at ``_41502_/B1``. The ECO stage acted on it as on any run: one round of ``repair_design`` resized 20 cells and added 25 buffers on 17 nets (release 1.0: 16 cells and 23 buffers on 17 nets), and the design then met every limit, with setup +0.346 ns and hold +0.086 ns in the flow's timing (release 1.0: +0.395 ns and +0.086 ns by its own extraction). The final layout has 44,578 cells besides taps, fill and the SRAMs, 58 more than release 1.0 (final DEF 683474c8).

Reading
-------

``make handoff-read`` reads the abstract with the late and early views of each mode and corner in an empty top, with propagated clocks, and times the final layout flat in OpenROAD with the sign-off command's parasitics of the same layout, the block's constraints giving the mode, derates and exceptions. Both take the same port environment: 2.0 ns of input or output delay on every port against its clock (``test_clk`` in shift), none on the resets, 0.1 ns of input slew and 0.01 pF of load, and no uncertainty. Its table (``runs/excerpts/run21_handoff_read.txt``, written by the target) gives the worst setup and hold slack of 24 port groups at every set. Summary, optimism being the view's slack less the flat slack, in ns:

==================  ===========================  ===========================  =======================================
set                 setup, data ports            hold, data ports             resets, setup
==================  ===========================  ===========================  =======================================
func ss_100C_1v60   -0.004 to +0.004             -0.002 to +0.001             -4.49 to +15.01
func tt_025C_1v80   -0.003 to +0.001             -0.001 to +0.001             -5.41 to +14.31
func ff_n40C_1v95   -0.001 to +0.001             -0.001 to +0.001             -5.76 to +14.04
shift ss_100C_1v60  -0.004 to +0.004             -0.002 to 0.000              +45.97 to +46.62
shift ff_n40C_1v95  -0.001 to +0.001             -0.001 to +0.001             +44.43 to +44.65
==================  ===========================  ===========================  =======================================

Every data port group (each lane's data and control, the register port in and out, ``release_strobe``, ``capture_in``, ``capture_out``, ``sample_data``, ``sample_valid``, and in shift ``scan_in``, ``scan_en`` and ``scan_out``) is within 0.004 ns of flat timing, in setup and in hold, at every corner, against up to 0.28 ns before. ``test_mode`` is held by case analysis in both modes and has no arc.

The same views read in an empty top in OpenROAD, for func and shift at ss_100C_1v60, gave every group's slack to the last digit of the router's reading, so the pair of views reads alike in both timers.

The resets are not within the aim. The constraints bound each reset from its port to the reset synchronizers (to every flop in shift) by 6.5 ns, with clock latency ignored and no removal check. A Liberty view can't hold such a bound: the writer turns the path into a setup arc against the reset's clock edge, which a top reads as a recovery check, up to 15 ns kinder than the bound in func and 47 ns in shift, and harsher for ``core_rst_n`` in func, where it also meets ``reg_clk``. The bound stays with the chip: from the flat reading, the late delay from each reset port to its synchronizers at ss is 3.56 ns for ``core_rst_n``, 1.71 to 3.72 ns for ``lane_rst_nN`` and 0.55 ns for ``reg_rst_n`` in func, and up to 6.06 ns for ``core_rst_n`` in shift, so the chip has 6.5 ns less these to reach the block's pin. The integration notes give the figures.

Release run
-----------

Run 21 is ``make signoff`` in a clean clone at commit 53ad891, which adds the testbench changes of runs/13 to the flow of 3cc771f, with an empty build folder: SIGNOFF PASS, 30 checks passing and four with nothing to judge, and every own check passing, in 33 minutes (``runs/excerpts/run21_signoff.txt``, ``run21_clock_tree.txt``, ``run21_gray_buses.txt``). Its final DEF is the same file as run 20's (683474c8). The record check held all 22 recorded figures within 2%, so ``runs/signoff.csv`` was not renewed. ``make handoff-read`` on its build gave the table above, the same file as on run 20's build. ``signoff run signoff/iqi.toml --release`` on the same build then gave SIGNOFF PASS, 30 checks, its report marked as a release, in 25 minutes (``runs/excerpts/run21_release.txt``).

======================================  ===============  ===============
figure, from the sign-off command       run 19 (1.0)     run 21 (1.1)
======================================  ===============  ===============
setup slack (shift, reset bound)        +0.332 ns        +0.346 ns
hold slack (func, ff_n40C_1v95)         +0.085 ns        +0.086 ns
placed cells                            44,520           44,578
mutants caught, all and control         27 and 17        29 and 18
branch coverage                         97.2%            97.6%
======================================  ===============  ===============

The slow-corner clock reports of the hand-off moved with the new parasitics (``runs/excerpts/run21_clocks.txt``): ``core_clk`` reads 2.840 ns latest and 2.296 ns earliest, against 2.712 and 2.183 ns from the flow's old extraction.

A review of the change then found the testbench's strobe attempt written twice, once in the window run and again in the test-mode run, and a view split more intricate than it needed to be, which would also have scaled an index line of a delay table. Commit 43b83af mends both and shares the naming of mode and corner in the make rules. The window and test-mode runs print the same lines as before, and the views of run 20's layout came out the same files. Run 22 is ``make signoff`` in a clean clone at 43b83af: SIGNOFF PASS, 30 checks, every own check passing, in 29 minutes (``runs/excerpts/run22_signoff.txt``), with the same final DEF, the same own-check tables and the same reading table as run 21. ``signoff run --release`` on its build passed too, 30 checks, the report marked as a release, in 24 minutes (``runs/excerpts/run22_release.txt``). Release 1.1 is this commit.

Failures seen
-------------

Each of the new scripts was run once on a bad input and failed: ``view_split.py`` on constraints without derates and on a view cut short (unbalanced braces), ``handoff_table.py`` on a reading with a short line and on two readings that hold different groups, ``spef_compare.py`` on a pattern that matches no net, and ``make handoff-read`` on a parasitics folder that does not exist.

Not done
--------

The views were read in an empty top only, with uniform port constraints rather than a chip's own, and not at a chip level. Paths through the SRAMs rest on their typical-only views in both readings, so their agreement says nothing of the SRAMs' real timing.
