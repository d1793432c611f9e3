Run record 22: release 4.0 mended by an ECO
============================================

Release 4.0 takes the mend of the link status and the register port (design review MS1 and MS2) by an ECO on its first layout, after eight new layouts of its mended copy did not close (record 21, trials M1 to M8; design review MF3 to MF5). This record covers the ECO's method, its runs and its sign-off.

Why an ECO
----------

The trials failed in the lane and core trees and in the power recovery's floor, which a new layout builds again from scratch, while the mend itself adds four registers and changes the next state of nine. An ECO on the signed-off routed database keeps every clock tree, Gray bus, spare and recovered cell size in place, and changes only the cells of the mend and the nets that reach them (design review ME1).

Method
------

The files are in ``mend/`` (``mend/README.rst``, Release 4.0):

- ``make low-mend-source`` copies release 1.4's mended copy and applies release 4.0's patch; ``make low-mend-synth`` synthesizes it with release 4.0's settings. It has 35,401 cells against the first layout's 35,233: synthesis chose other structures elsewhere, so its netlist only lends the mend's cones.
- The cone script (``mend/cones.py`` in runs 78 to 82, ``flow/cones.py`` since b222e96) read that netlist and release 4.0's final netlist: 4 new registers (``u_deskew.overflow_armed[0..3]``), 9 registers with a new cone (``mend/low_changed.txt``), 63 gates in their cones, 66 registers at the cones' inputs, no input port, and no register removed.
- ``mend/layout.tcl`` ran on release 4.0's final database, rebuilt by make and checked against the signed-off DEF's digest (``mend/low_start.sha256``, 7ac3dfd2).

Its log (run 78):

::

   eco: 4 registers and 63 gates added, 9 registers given a new cone
   eco: 12 cells removed: _32586_ _32587_ _32588_ _32589_ _58581_ _58591_ _58600_ _58603_ _58606_ _31765_ _58590_ _58556_
   eco: 12 nets without pins removed
   eco: 85 filler cells taken out
   eco: 18 cone inputs taken from a nearer buffered copy
   eco: 96 cells after repair, 134 filler cells taken out
   eco: u_deskew.overflow_armed\[0\]$_DFF_PP0_ on clknet_leaf_123_core_clk
   eco: 0 start cells moved
   eco: 154 nets with new or other pins, routed again

The slew and load repair of the new nets added 29 buffers in 26 nets, since the mend's gates are small cells that reach across the register block, the deskew unit and the three noise stages. The router ended with no violation after six iterations, and the antenna check found none. The four new registers hang on one core leaf and follow the ``overflow_recorded`` bits in scan chain 3, which now holds 893 flops.

The bad inputs of the script were tried by hand on the working build: a changed-register list with a name that is no register (``cones.py: u_deskew.no_such_register$_DFF_PP0_ is no register in build/low_power/mend/synth/iqi.v``), an empty list (``names no register``) and release 4.0's own synthesis in place of the mended one (``the mended netlist adds no register``) each stopped it with exit status 1, and a start digest changed by one digit stopped ``make low-mend-start`` (``mend: the rebuilt release 4.0 layout differs from the signed-off one``).

Runs
----

Run 78 is the ECO in the working clone on release 4.0's build of run 76, then the sign-off command's design, size, structure, crossings, equiv, rtl, frozen, layout, timing, power and constraint checks on its result (``--only``; ``goals`` failed because the bench was not among them), every own check, the hand-off with its view reading, the abstract comparison, the output comparison with release 1.4's mended copy and the property check on release 4.0's mended copy. Run 79 is ``--record`` on the checks that give the recorded figures, on the same layout, and its 20 figures renewed the rows of ``iqi-lowpower`` in ``runs/signoff.csv`` (runs/excerpts/run79_record.txt). Run 80 is ``make signoff-lowpower`` in a clean clone at 0d55c52 with an empty build folder: it rebuilt releases 1.1 to 1.4 and release 4.0's first layout to their digests, made the same DEF as run 78 (73c8e9a8) and gave ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels`` in 58 minutes, with the abstract comparison, the view reading, the output comparison, every own check and the property check passing (runs/excerpts/run80_signoff.txt). Run 81, the release bars on its build, passed in 29 minutes (runs/excerpts/run81_release.txt). The local CI run (``.ci/run`` with an empty environment and HOME, a fresh clone) passed at 0d55c52 in 859 s and at 3bbefd7 in 1026 s. Run 82 is ``make signoff-lowpower`` in a clean clone at 1d537c8, after the shared start and end of the ECO scripts were split out (below): it passed in 71 minutes with the same DEFs (runs/excerpts/run82_signoff.txt).

==========================================  ====================  ====================
figure                                      first (run 76)        mended (run 80)
==========================================  ====================  ====================
DEF                                         ``7ac3dfd2``          ``73c8e9a8``
synthesized cells (sign-off ``size``)       35,233                35,401
cells in the sign-off count                 44,505                44,591
setup slack, func and shift, ss             +0.734, +1.028 ns     +0.734, +1.023 ns
hold slack, ff                              +0.104 ns             +0.104 ns
``core_clk`` registers, insertion, skew     5,827; 3.449, 0.549   5,831; 3.449, 0.549
lane trees, worst skew (lane 3)             0.491 ns              0.491 ns
clock-pin slew at tt (sign-off)             124 ps                127 ps
Gray buses, worst delay and skew            2.02, 0.572 ns        2.02, 0.572 ns
power, sustained workload                   102.05 mW             102.08 mW
scan chains                                 889 to 890 flops      889 to 893 flops
spares, reach                               780, 199.9 um         780, 199.9 um
mutants caught                              28 of 30, 18 of 20    27 of 30, 17 of 20
view reading, data port groups              within 0.004 ns       within 0.005 ns
==========================================  ====================  ====================

The trees and buses read the same figures because no start cell moved and no clock net but the one leaf changed; the clock-pin slew rose at that leaf's pins. The power rose by the mend's cells. The mutant list changed with the mended source: mutant 104 is the mend's drop term (design review MS5), mutant 27, table high's port gate stuck open, is a power-only survivor like mutant 9 (LP3), and mutant 106 is the first copy's mutant 105. Run 80's make log is excerpted in runs/excerpts/run80_signoff.txt, and the mend's cells are highlighted in runs/excerpts/run80_mend_cells.png (release 1.2's close-up script on run 80's DEF, scaled to 800 pixels).

What was not done
-----------------

- Release 1.4 was not laid out again and carries both faults; release 4.0 is the mended release of the 76.8 MHz slot.
- ``mend/layout.tcl`` was first written as a copy of release 1.2's ECO script with its own register and cone steps. At 1d537c8 the 470 lines that the two shared moved to ``flow/eco_start.tcl`` and ``flow/eco_finish.tcl``, which both scripts source; both ECOs, run again on the working build, gave byte-identical DEFs (release 1.2's 2fc415f4 and release 4.0's 73c8e9a8), and run 82 rebuilt both in a clean clone. At b222e96 release 1.2's ``cones.py``, whose cone walk the mend's script repeated, gave way to the mend's script as ``flow/cones.py`` (the changed-register list an option), and both ECO scripts call the gate and sweep steps from ``flow/eco_start.tcl``; both ECOs, run again on the working build, gave the same DEFs, and run 83, ``make signoff-lowpower`` in a clean clone at 410808b, rebuilt both to those digests and passed in 72 minutes (runs/excerpts/run83_signoff.txt). Neither ECO has a cone that reaches an input port, so the cone script's port references and the layout's port branch have not run.
- The list of changed registers was read from the patch; sign-off ``equiv`` and ``rtl`` are what show that it is whole (design review ME2). No ECO with a register left out of the list was run.
