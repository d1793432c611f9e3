Run record 18: the 92.16 MHz grade (release 2.0)
================================================

Release 2.0 is release 1.4's function laid out again at 10.85 ns for ``core_clk`` and the lane clocks, in release 1.4's outline and pins. The plan, the first look and the budgets are in the specification, section 92.16 MHz grade. This record covers the first look, the four closure attempts (runs 39 to 41 and the trials G3a to G4b in runs/runs.rst), the sign-off runs 41 to 43, release 1.4 at the head (run 44) and the comparison of release 1.4's hand-off (run H1).

First look
----------

``make grade-look`` timed release 1.4's final layout (DEF a3e3f9f5) with the grade's constraints and release 1.4's sign-off parasitics. It was run and read before the grade's first layout run. Its write-up in the specification was committed after that run had started (design review GR7).

=====================  ========  ==============  ==========
class                  failing   within 0.5 ns   worst (ns)
=====================  ========  ==============  ==========
matrix multipliers     17        64              -0.554
rotator multipliers    29        100             -0.532
noise-stage products   8         16              -0.352
noise cascade          2         41              -0.236
phase accumulator      0         3               +0.053
=====================  ========  ==============  ==========

Shift mode and hold at ff_n40C_1v95 did not move, since they do not depend on the core period. No class started or ended at an SRAM pin or a port, so the plan kept the floorplan and looked to synthesis and repair.

Attempt 1: synthesis for the grade (run 39)
-------------------------------------------

Synthesis against the grade's constraints with release 1.1's margin of 2.5 ns gave 389,206 um2 of cells, 45.53% at sizing, over the floorplan band (GR1). With 2.0 ns it gave 377,795 um2 (45.28%), and the placed design met timing with +0.22 ns before the tree, by the flow's own timing. The flow then met setup and hold at every stage:

==============  ==========  ==========
stage           setup (ns)  hold (ns)
==============  ==========  ==========
placement       +0.22       not timed
clock tree      +0.43       +0.05
routing         +0.49       +0.06
ECO             +0.490      +0.062
==============  ==========  ==========

Run 39, the sign-off run on that layout, failed two checks. ``clocks`` found a lockup latch's clock pin at 238 ps of slew at tt_025C_1v80 against 150 ps (``scan_lockup_6_15/GATE_N``, driven by a ``clkbuf_2`` leaf 240 um away, GR3), and ``record`` had no rows for ``iqi-92m`` yet. The other 30 checks passed, among them ``frozen`` (outline, ports, pins and pin order equal to release 1.4's), ``slack``, ``faults`` and ``gatesim``. The project's clock-tree check gave ``core_clk`` 3.143 ns of insertion and 0.660 ns of skew against 3.5 and 0.6 ns (GR4). Release 1.4's tree, on the same floorplan, had 2.842 and 0.420 ns.

Attempt 2: tree cells and clock-pin slew (run 40)
--------------------------------------------------

The first tree had eight low-power inverters (``clkinvlp``) against one in release 1.4's, one of them on the latest branch with 0.36 ns at a fanout of one. The tree step now may not use them, and the ECO stage upsizes a clock driver whose pin reads over 0.22 ns at the slow corner. The ECO stage upsized two leaves, the latch's among them, and setup rose to +0.784 ns. The core tree gave 3.132 ns and 0.632 ns.

Attempt 3: tree-builder settings (G3a to G3f)
---------------------------------------------

The tree builder spends skew on the data paths at 10.85 ns: its report kept about 300 ps back for skew on purpose. Four settings were tried on the same placement:

=====================================  ========================  ============================
trial                                  tree step latency (ns)    core tree after routing
=====================================  ========================  ============================
skew bound 0.15 ns (G3a)               2.98 to 3.09              3.553 ns, 0.590 ns
skew bound 0.2 ns (G3e)                2.98 to 3.09              same tree as G3a
skew bound 0.25 ns (G3f)               2.47 to 2.68              same tree as attempt 2
slew aim 0.15 ns (G3b)                 3.64 to 3.85              stopped, over 3.5 ns
tree without the data paths (G3c, d)   3.64 to 3.76              stopped, over 3.5 ns
=====================================  ========================  ============================

A tighter bound met the skew and missed the insertion. G3a's spare plan also left one logic cell 206.5 um from a cluster. Attempt 2's tree was kept.

Attempt 4: balancing in the ECO stage (G4a, G4b, run 41)
---------------------------------------------------------

Attempt 2's skew was 0.695 ns before the common-path credit, set by about 35 leaves whose registers came up to 0.26 ns early, while the latest leaves sat behind slow upper branches. The ECO stage now mends that clock's leaves whose registers come more than 0.62 ns (before the credit) ahead of the latest:

- G4a sized leaves down on the early side and up on the late side. Larger late leaves only came later (the spread grew to 0.851 ns), and the rounds did not converge.
- G4b put a clock delay buffer in place of each early leaf buffer. The skew aim was met, but 37 leaves' pins went over 0.22 ns of slew.
- Run 41 puts a ``clkbuf_2`` ahead of each early leaf, 37 of them, and leaves the leaf's drive as it was: 3.134 ns of insertion and 0.540 ns of skew, setup +0.784 ns and hold +0.058 ns by the flow's timing.

===========  ==============  =========  ==========  ==========
attempt      insertion (ns)  skew (ns)  setup (ns)  hold (ns)
===========  ==============  =========  ==========  ==========
1 (run 39)   3.143           0.660      +0.490      +0.062
2 (run 40)   3.132           0.632      +0.784      +0.058
3 (G3a)      3.553           0.590      +0.380      +0.080
4 (run 41)   3.134           0.540      +0.784      +0.058
===========  ==============  =========  ==========  ==========

Setup and hold here are the ECO stage's own figures. Insertion and skew are the clock-tree check's at ss_100C_1v60 with OCV, on the hand-off parasitics for attempts 2 to 4 and on the same extraction for attempt 1.

Sign-off runs
-------------

Run 41 is the sign-off run of attempt 4's layout on the working build (DEF 19263429), with ``--record``: SIGNOFF PASS with 31 checks, ``record`` not applicable since it wrote the 20 rows of ``iqi-92m`` into ``runs/signoff.csv``. It was the first build of the grade that passed every other check, and the rows of the other names did not change (runs/excerpts/run41_signoff.txt). ``make grade-own-checks`` on the same build with the sign-off parasitics passed every check, and ``make grade-lef`` found the abstract equal to release 1.4's in outline, pins and obstructions.

=========================  ==============
figure                     run 41
=========================  ==============
period                     10.85 ns
setup slack, worst         +0.783 ns (shift, ss_100C_1v60)
setup slack, func          +0.942 ns (ss_100C_1v60)
hold slack, worst          +0.058 ns (shift, ff_n40C_1v95)
clock-pin slew at tt       131 ps
power, sustained workload  150.5 mW (workload at 10.85 ns)
static IR drop             0.054% (0.98 mV) at 6.0 mW per SRAM
sign-off cell count        47,618
=========================  ==============

The bench runs of the sign-off command carry ``+period_ns=10.85``, and the workload's period is 10.85 ns. The mutant check caught 29 of 30 mutants and 17 of 20 control mutants. Mutant 108, lane 1's RESTART detection stuck at 0, survives at 10.85 ns, where release 1.4's run at 13.02 ns catches it (design review GR9). No test was added, because the grade is judged by release 1.4's locked bench.

The view reading on run 41's build first showed every core and lane port group 2.17 ns kinder than flat timing: the reading's top created its clocks with release 1.1's periods (GR8). It now takes them from the views' headers, and every data port group came within 0.005 ns in setup and hold, func at three corners and shift at two. The resets are the known exception of the integration notes.

Run 42 is ``make signoff-92m`` in a clean clone with an empty build folder, in 75 minutes. It started at 5760f66, which holds the rows of run 41. Releases 1.1 to 1.4 were rebuilt to their digests, the pin table written again from release 1.4's rebuilt layout equalled the committed one, and the grade's layout came out with run 41's DEF (19263429). SIGNOFF PASS on ``iqi-92m`` with 32 checks, among them ``frozen`` (ports, pins, pin order and outline: 0 changes against release 1.4's DEF), ``goals``, ``faults`` (4 of 4), ``rtl``, ``equiv``, ``gatesim``, ``slack`` in func and shift at all three corners, and ``record`` (22 of 22 within 2% of run 41's rows). Every own check passed, the view reading came within 0.005 ns for every data port group, the abstract equalled release 1.4's, and the property check passed (runs/excerpts/run42_signoff.txt).

The worst path of each mode, from the sign-off timing reports of run 41 (the DEF of run 42):

=====  ==============  ======  =========  ===============================================================================================
mode   corner          check   slack      path
=====  ==============  ======  =========  ===============================================================================================
func   ss_100C_1v60    setup   +0.942 ns  ``u_matrix.pair_out[26]`` to ``u_rotator.g_sample[0].g_product[1].partial_high[22]``
func   ff_n40C_1v95    hold    +0.079 ns  ``release_strobe`` to ``u_deskew.strobe_sampled``
shift  ss_100C_1v60    setup   +0.783 ns  ``core_rst_n`` to ``u_registers.u_port.reg_rdata[22]`` (the reset's bound in shift)
shift  ff_n40C_1v95    hold    +0.058 ns  ``u_lane3.u_buffer.read_pointer[1]`` to ``u_lane3.u_read_pointer_sync.sync_stage1[1]``
=====  ==============  ======  =========  ===============================================================================================

The other corners: func setup +3.026 ns at tt and +3.349 ns at ff, func hold +0.371 ns at ss and +0.163 ns at tt, shift setup +3.396 ns at tt and +4.472 ns at ff, shift hold +0.372 ns at ss and +0.116 ns at tt. The worst functional path is still a rotator multiplier, as in the first look, now with 0.94 ns to spare.

The clock-tree check gave ``core_clk`` 3.134 ns of insertion and 0.540 ns of skew (0.617 ns before the common-path credit), and the lane clocks 1.457 to 2.021 ns and 0.083 to 0.168 ns. The Gray-bus check gave write pointers within 0.94 to 1.02 ns of their launching clock pin with at most 0.316 ns of bit skew, and read pointers within 1.99 to 2.05 ns with at most 0.584 ns (lane 1), against 6.5 and 1.0 ns.

Run 43 applied the release bars to run 42's build, ``signoff run signoff/iqi_92m.toml --release``: SIGNOFF PASS with 32 checks, the report marked as a release, in 45 minutes (runs/excerpts/run43_release.txt). It ran in run 42's sign-off folder, so run 42's own report was replaced by it; run 42's verdict lines and figures are in its log excerpt.

.. image:: excerpts/run42_layout.png
   :width: 800

The grade's routed layout from run 42's DEF (``make grade-picture``).

Release 1.4 at the head
-----------------------

Run 44 is ``make signoff`` in a clean clone at c0f6c57, after the grade's last change to the flow: releases 1.1 to 1.4 rebuilt to 683474c8, 2fc415f4, 77593c0b and a3e3f9f5, SIGNOFF PASS on ``iqi-1.4`` with 32 checks, every own check, the read path and the property check passing, in 71 minutes (runs/excerpts/run44_signoff.txt). Run H1 built release 1.4's hand-off at d2578e7 in a clean clone (``make spare-plan revision-handoff``). The two packages are equal file by file apart from dates in the GDS and parasitics and the line of clock periods that every view and clock report now carries (runs/excerpts/run44_handoff_compare.txt). The GDS was compared record by record, with the library and structure dates left out, by a scratch script.

Runs K1 and K2 were stopped. K1, ``make signoff`` at ba92e07, rebuilt releases 1.1 to 1.4 to their digests and was stopped in its sign-off run, since flow changes followed. K2, ``make signoff-92m`` at c0f6c57, was stopped in its sign-off run when the view-reading fault (GR8) was found. Three earlier starts, ``make signoff`` at c9e7358 and ba92e07 and ``make signoff-92m`` at ba92e07, were stopped within minutes.
