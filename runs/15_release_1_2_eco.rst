Run record 15: the lane-reset status ECO (release 1.2)
======================================================

Release 1.2 adds the lane-reset status change (eco/lane_reset_status) to release 1.1's final layout. The reason for the change is the failing property check of run record 14. This record covers the ECO's layout runs (runs 23 to 25 in runs/runs.rst).

Start and netlist patch
-----------------------

``make eco-start`` rebuilds release 1.1 with the frozen flow and compares the final DEF with run 22's by its SHA-256 digest (``eco/lane_reset_status/start.sha256``, written from run 22's build, 683474c8...). Every run below started from that DEF.

The patched copy's synthesis, with the frozen flow's script and settings, has 36,561 cells against release 1.1's 36,748. The difference says nothing about the change: synthesis took other structures elsewhere. ``cones.py`` finds the registers that the start netlist lacks, 12 (``lost_recorded``, ``overflow_recorded``, ``underflow_recorded``, four bits each), and their fan-in cones back to existing registers, 23 gates. The cones' inputs are 20 existing registers: the 12 status registers of release 1.1 and the second synchronizer stages of ``aligned`` and ``ack`` of the four lanes. ``layout.tcl`` copies these 35 cells into the routed database as they are, with scan flip-flops in place of the plain ones, and moves the block outputs of the 12 old status registers to the new ones. No register and no gate of the start became dead.

The size targets of the ECO configuration (eco/lane_reset_status/README.rst) were written from this count after the script's trial runs below had printed their own counts (48 cells with 13 repair buffers, 76 nets with new pins), and before any sign-off figure of the ECO layout was seen.

Trials of the layout script
---------------------------

The script was run seven times on the same start before the first sign-off run, each in about a minute. The steps that decided something:

- Gates at the centre of all the cells they connect: routed clean, but slews up to 2.07 ns against 0.75 ns. The cones' inputs from the lane synchronizers lie at the west edge and the status registers between x = 276 and 809 um, so a weak gate drove a net of about a millimetre.
- Gates beside the cells they drive, cone inputs taken from the nearest buffered copy of the register output (5 inputs moved): slews up to 2.76 ns. The status registers themselves lie over 0.53 mm, and one 12-input OR and one AND-OR drive all twelve.
- The new nets repaired by ``repair_design`` with every start cell and unchanged net held (13 buffers, 2 resizes), every new cell placed again: legalization failed on one repair buffer, then, with the tie cells' padding counted, still on that buffer, and with the units' regions counted as taken, on two. Repair had made the buffers on lane nets members of the lane tiles' groups, so legalization had to move them into the regions, where every cell was locked. New cells now join no group, and the regions and the tie cells' padding count as taken.
- With these: 48 new cells in 92 filler cells' room, no start cell moved, 76 nets with new or other pins routed again, the router's violations 26, 0 after two passes, antennas clean after one repair, no slew, load or fanout miss in the flow's timing.

Run 23: the first sign-off run
------------------------------

``signoff run signoff/iqi_eco.toml`` on that layout passed 27 checks, ``frozen``, DRC and LVS among them, and failed five:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail ss_100C_1v60: 55 of 46546 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_17_core_clk, ...
   ERROR power        error run: the parasitics do not fit the layout (net u_deskew.lost_recorded\[0\]$_DFF_PP0_ not found)
   ERROR faults       error released_status_logic: the command fails without the fault: make: *** No rule to make target 'proof'.
   ERROR record       error run: runs/signoff.csv has no row for iqi-eco: run once with --record, and commit it

The database keeps the bracket of an escaped Verilog name escaped (``u_deskew.lost\[0\]``), and its lookups accept either form, but the script had created the new registers and nets with plain brackets. The DEF then wrote them unescaped beside escaped names, and the extraction could not tie the new pins to their nets. The script now escapes new names as the database does (commit ae3214e). The same layout, renamed, then passed ``frozen``, ``parasitics``, ``slack``, ``electrical``, ``power`` and ``ir``, and every own check. The fault failed only because the property check was not in the tree yet.

Frozen figures
--------------

=================  ========  ===============================================================
figure             estimate  runs 24 and 25
=================  ========  ===============================================================
cells_added        150       48: 12 registers, 23 cone gates, 13 repair buffers
cells_removed      100       0 (filler is not counted)
cells_resized      none      0
cells_moved        0         0
nets_rerouted      350       96
=================  ========  ===============================================================

``frozen`` keeps ports, pins, pin order, outline, placement and clock tree, and met5 and via4, which hold only the power grid. Its ``except`` list names the 12 new registers, which are new sinks of the core tree. Each joined the leaf buffer nearest to it, and 8 leaves took one to three new sinks. The abstract written from the ECO layout equals release 1.1's (``make eco-lef``, an empty diff).

The new registers follow their partners on the scan chains, so chain 3 grew from 887 to 896 flip-flops and chain 4 from 887 to 890, and ``check-scan`` shifted every chain without a mismatch.

Timing
------

The design's worst paths in the sign-off run did not move: setup +0.346 ns (the shift reset bound) and hold +0.087 ns (func at ff_n40C_1v95), as in release 1.1. The worst func setup path at ss_100C_1v60, ``u_registers.gain_qq[2]`` to ``u_matrix.partial_high[0][3][20]``, reads +1.616 ns against the +1.638 ns given for release 1.1. None of its cells changed, and its wires were not traced against the 96 rerouted nets, which include neighbours that the router moved. The change's own paths, from the flow's timing after the ECO:

====================================================================  =====  ======  ========
path                                                                  mode   corner  slack
====================================================================  =====  ======  ========
``core_rst_n`` to ``underflow_recorded[0]`` (recovery, 6.5 ns bound)  func   ss      +2.42 ns
``u_lane0.u_aligned_sync.sync_stage2`` to ``underflow_recorded[0]``   func   ss      +7.11 ns
``underflow_recorded[1]`` to ``overflow_seen[2]`` (scan shift)        shift  ff      +0.22 ns
``u_core_reset_sync.reset_stage2`` to ``lost_recorded[2]`` (removal)  func   ff      +0.75 ns
====================================================================  =====  ======  ========

Run 25: release 1.2 from a clean clone
--------------------------------------

``make signoff`` in a clean clone at commit fd7e690 with an empty build folder rebuilt release 1.1 with the frozen flow (its final DEF matched run 22's digest), applied the ECO, built the hand-off views and the pictures, checked the abstract, ran the ECO configuration, every own check on the ECO layout and the property check. It gave SIGNOFF PASS with 32 checks passing, ``frozen`` and ``faults`` among them, and ``rebuilt`` and ``levels`` with nothing to judge; every own check passed, the abstract equalled release 1.1's, and the property check passed, in 52 minutes (runs/excerpts/run25_signoff.txt). The record check held all 22 figures of run 24's rows. ``make eco-handoff-read`` on that build then gave the same reading table as on run 24's build: every data port group within 0.004 ns at all five sets, the resets over the aim as listed (runs/excerpts/run25_handoff_read.txt).

The run also showed a fault of the ECO's make rules. Its own-check step called the checks through nested makes, which do not get make's list of files given as made (-o), and there the frozen flow's rule for the final stage added its own prerequisite, the ECO stage's database of the ECO's folder. The frozen flow's floorplan to ECO stages therefore ran in ``build/eco/lane_reset_status`` (about 12 minutes), and the ECO layout was made again, also because the layout's input list named the kit files through the calling make's folder. Nothing judged was touched: the ECO script reads only release 1.1's final database, and the ECO DEF was the same file each time (2fc415f4), the one that the sign-off run read. Commit 5034747 calls the five checks in one make and names the ECO folder's kit files, and run 26 is ``make signoff`` at that commit. It gave SIGNOFF PASS with the same 32 checks, every own check and the property check passing, in 46 minutes; the ECO layout was made once, no frozen stage ran in the ECO's folder, and the DEF was the same file, 2fc415f4 (runs/excerpts/run26_signoff.txt). The release bars were not applied again to run 26's build.

The layout equals the one of runs 23 and 24, as the script is deterministic at a fixed thread count, so the close-up below stands for all three. The new cells are highlighted. The lane tiles lie at the left edge, the status registers and most new cells between them and the datapath on the right.

.. image:: excerpts/run25_closeup.png

.. image:: excerpts/run25_routed.png

What was not checked: the ECO's layout was judged only by the sign-off command and the project's own checks, as release 1.1's was. The status bits' new timing is checked by the property check at the deskew outputs and by the testbench's status reads over the register port, which cannot tell one core cycle from the next.
