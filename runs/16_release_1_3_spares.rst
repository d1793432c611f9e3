Run record 16: spare cells (release 1.3)
========================================

Release 1.3 adds clusters of spare cells to release 1.2's routed layout, for later changes in metal and via layers alone. The plan, the estimate and the bounds are in the specification (sections Spare cells of release 1.3 and ECO of release 1.3), committed at 7590fb5 before the first ECO run. This record covers the trials S1 to S3 and runs 27 to 32 in runs/runs.rst.

Start
-----

``make spare-start`` rebuilds release 1.2 (release 1.1 with the frozen flow, then the 1.2 ECO) and compares the final DEF with run 25's by its SHA-256 digest (``eco/spare_cells/start.sha256``, 2fc415f4..., from ``sha256sum build/eco/lane_reset_status/final/iqi.def`` on the build of run 25, which run 26 rebuilt with the same digest). Every run below started from that DEF, and ``make spare-plan`` wrote the committed plan again from it and found it equal.

Trials and the first sign-off run
---------------------------------

The first plan had 69 clusters, 897 spares and 69 tie cells. Its planner counted each routed met1 wire over a place as 10 um of distance, so spares went under routed met1 where there was no other room: 189 nets crossed their places.

- S1: the legalizer moved 13 spares, each a tie cell or a neighbour of one. The tie cell's padding of one site each side lay on filler, which the legalizer counts as a placed cell. The script now takes out the filler under the padding as well (CR6 in the design review).
- Run 27: the same plan, routed clean (the router's violations 179 at first, 0 after 15 passes, one antenna jumper and ten diodes), judged by ``signoff run signoff/iqi_spares.toml`` in the working build. It failed ``frozen``, ``goals`` and ``record``:

.. code-block:: text

   FAIL  frozen       7 of 9 items passed, 270 s
           fail clock_tree: 138 changes: spare_c00_sdfrtp_1_0 (added), spare_c00_sdfxtp_1_0 (added), ...
           fail logic: 138 changes: spare_c00_sdfrtp_1_0 (added), spare_c00_sdfxtp_1_0 (added), ...
   FAIL  goals        9 of 10 items passed, 0 s
           fail nets_rerouted: 812 (at most 450)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for iqi-spares: run once with --record, and commit it

``frozen`` with ``logic`` kept accepts the spare gates and tie cells, with their open outputs, and counts each spare flip-flop as an added register and clock sink, although its clock is tied. The configuration excepts the spare flip-flops with that reason (CR8). The record rows were then copied from release 1.2's (``iqi-eco``) under the new name, so that the record check holds release 1.3 to release 1.2's figures.

The 812 nets were read against the start's DEF, net by net: 806 existing nets had other wiring and 589 of them changed within 30 um of a spare. The router rips up and reroutes the neighbours of every spare whose pins or own met1 meet an existing wire, and its repair passes spread from there. The estimate had counted only the nets that cross a spare (CR7).

- S2: the planner never takes a place under a routed met1 wire. The router then had 5 violations at first, 0 after one pass, and no existing net changed its wiring. But in dense logic the planner found room only far from the target, and clusters spread over up to 142 um by 125 um.
- S3: a cluster's cells must lie within a square of 40 um, with a looser phase (80 um) for the 32 logic cells that no compact cluster reached. 72 clusters, 1,008 cells against the bound of 990 for ``cells_added``, 8 existing nets rerouted.

The planner then removes clusters that the others make unnecessary, the last placed first. That took the plan to 59 clusters, 767 spares and 59 tie cells, with every logic cell within 198.8 um of a cluster (the plan in ``eco/spare_cells/spares.tsv`` and the specification). The bounds were not changed.

Runs 28 to 32
-------------

Run 28 is ``signoff run signoff/iqi_spares.toml`` on that layout in the working build: SIGNOFF PASS, 32 checks passing, ``frozen``, ``faults``, ``goals`` and ``record`` among them, in 51 minutes. Run 29 is ``make signoff`` in a clean clone at dfed4db with an empty build folder.

Run 29 gave SIGNOFF PASS with 32 checks, and every own check passed except the floorplan check, which could not run in the spares' folder, since that has no synthesized netlist. Run on the working build with release 1.2's synthesis as the sizing netlist, it then failed one item, ``scan flops on chains  7105 of 7223``: the 118 spare flip-flops are off the chains by design. Commit 9544cf5 gives the check release 1.2's synthesis and counts spare flip-flops apart (a spare on a chain still fails the count), and every own check passed on the working build. A spare flip-flop placed on a chain was not tried.

Run 30 is ``make signoff`` in a clean clone at 9544cf5 with an empty build folder, in 58 minutes. The rebuilt releases 1.1 and 1.2 matched their digests, the plan written again equalled the committed one, and the layout's DEF was the same file as runs 28 and 29 (77593c0b):

.. code-block:: text

   spares: the plan equals the committed one
   spares: the abstract equals release 1.2's
   PASS  frozen       10 of 10 items passed, 300 s
           note: clock_tree: frozen.except allows 118 changes
           note: logic: frozen.except allows 118 changes
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       3 of 3 items passed, 607 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iqi-spares: 32 passed; not applicable: rebuilt, levels

Every own check passed (floorplan, Gray buses, clock trees, scan shift, four-state reset, spares) and so did ``make proof`` (runs/excerpts/run30_signoff.txt). Run 31 is ``signoff run signoff/iqi_spares.toml --record`` on the working build, the same DEF, which renewed the rows of ``iqi-spares`` in ``runs/signoff.csv`` with release 1.3's own figures (runs/excerpts/run31_record.txt).

``make spare-handoff-read`` on the build of run 30 read every view pair in an empty top beside flat timing with run 30's sign-off parasitics. Every data port group agreed within 0.004 ns in setup and hold at all five sets, and the resets differ as in release 1.2, beyond what a view can hold (runs/excerpts/run30_handoff_read.txt).

``signoff run signoff/iqi_spares.toml --release`` on the build of run 30 gave ``SIGNOFF PASS iqi-spares: 32 passed; not applicable: rebuilt, levels``, the report marked as a release, in 36 minutes (runs/excerpts/run30_release.txt).

Run 32 is ``make signoff-release-1.2`` in a clean clone at 2c75ea1, to show that release 1.2 stays signed off on its own configuration with the commits of release 1.3 in the tree (the floorplan check's change among them): ``SIGNOFF PASS iqi-eco: 32 passed; not applicable: rebuilt, levels``, every own check and the property check passing, the ECO DEF 2fc415f4, in 51 minutes (runs/excerpts/run32_signoff.txt).

Frozen figures
--------------

=================  ========  ========  =========================================================
figure             goal      run 30    note
=================  ========  ========  =========================================================
cells_added        990       826       767 spares and 59 tie cells, no antenna diode
cells_removed      0         0         filler taken out under the spares is not counted
cells_resized      none      0
cells_moved        0         0         every start cell locked in legalization
nets_rerouted      450       66        59 tie nets and 7 others next to spares
=================  ========  ========  =========================================================

Spare check
-----------

``make spare-check`` on the final layout of run 30 (``scripts/check_spares.py``) gave:

.. code-block:: text

   spares: spare total           767 in 59 clusters, 59 complete, 59 ties
   spares: pass  share of logic cells                   2.07% (767 of 37084)                         1.5% to 3.0%
   spares: pass  reach of a complete cluster            198.8 um, _56433_ to spare_c30               at most 200 um
   spares: pass  complete cluster in lane_tile0         spare_c39                                    at least 1
   spares: pass  complete cluster in lane_tile1         spare_c00                                    at least 1
   spares: pass  complete cluster in lane_tile2         spare_c01                                    at least 1
   spares: pass  complete cluster in lane_tile3         spare_c02 spare_c41                          at least 1
   spares: pass  complete cluster in register_port      spare_c03 spare_c29                          at least 1
   spares: pass  spare cells in macro halos (10.0 um)   0 cells by 8 macros                          0
   spares: pass  clusters across the capture channel    0, channel x 716.9 to 866.9 um               0, within 40 um of a side
   spares: pass  spare pins tied off as required        2596 of 2596                                 all
   spares: pass

The whole table, with every cluster's place, region and domain, is runs/excerpts/run30_spare_check.txt.

The spare list, ``iqi_spares.tsv``, is in the hand-off. The check was seen to fail on its bad cases: ``make spare-cases`` (in CI) on a small generated layout, and, in every sign-off run, the configuration's faults ``spare_cluster_removed`` (the only cluster of lane tile 0 taken out: reach 384.2 um, no complete cluster in lane_tile0) and ``spare_input_floating`` (``spare_c00_sdfrtp_1_0 D`` taken off its tie net: one floating input).

Timing, power and IR
--------------------

Against release 1.2 (run 25), held by the record check of run 30 to within 2%:

=============================  ==============  ==============
figure                         1.2 (run 25)    1.3 (run 30)
=============================  ==============  ==============
setup slack (shift, ss)        +0.3464 ns      +0.3462 ns
setup slack, func, ss          +1.616 ns       +1.616 ns
hold slack (func, ff)          +0.0865 ns      +0.0866 ns
power, sustained workload      122.727 mW      122.729 mW
IR drop per rail               0.045%          0.045%
cell area                      465,237 um2     472,250 um2
sign-off cell count            44,626          45,452
wire length                    2.8705 m        2.8743 m
=============================  ==============  ==============

The worst setup path moved by 0.2 ps and the worst hold path by 0.05 ps. Paths other than the worst ones were not compared one by one. The spares draw only leakage, the wire grows by 3.8 mm (the tie nets and the 7 nets routed again), and the cell area by the spares' 7,013 um2 (1.5%). The core tree's insertion delay in the hand-off clock report moved from 2.841 to 2.842 ns and its skew from 0.539 to 0.540 ns, from the coupling of the new tie nets.

Abstract
--------

``make spare-lef`` compares release 1.3's abstract with release 1.2's:

.. code-block:: text

   $ make spare-lef
   spares: the abstract equals release 1.2's

The rule writes the ``diff -u`` of the two files to ``build/eco/spare_cells/lef.diff``, which was empty in runs 28 to 30.

Pictures
--------

``runs/excerpts/run30_spares.png`` shows the whole layout of run 30 with the spares in green and cluster c00 (lane tile 1) in yellow. ``runs/excerpts/run30_closeup.png`` is a close-up of c00 with its tie net's routes.

Not run, and weaknesses
-----------------------

- The largest distance from a logic cell to a cluster, 198.8 um, leaves 1.2 um against the bound.
- Two clusters (c57, c58) are looser than the 40 um of the rest, up to 71 um, where dense logic left no compact room.
- A spare flip-flop's clock is tied, so a change that uses one must add a sink to a leaf of its tree, and the spare without reset holds an unknown value in simulation until then.
- The spare check reads a cluster's region and clock domain from the units' regions. A cluster outside every region is taken to be in the core domain.
- The first metal-only change has not been made, so the flow that makes one (cut a tie, connect a spare, route in metal only) is untried.
