Lane-reset status change
========================

Release 1.2 of block ``iqi`` is release 1.1 with one functional change, made as an ECO on release
1.1's final layout. The frozen RTL in ``rtl/`` and the flow in ``flow/`` are unchanged, so that make
still rebuilds release 1.1. The change is kept here as patches that make applies to a copy of
``rtl/`` and ``tb/`` in ``build/eco/lane_reset_status/source``.

What changes
------------

A lane reset while the link is RUNNING clears the lane's Gray write pointer at once, a step of
several bits at the core's pointer synchronizer, and clears the lane's ``aligned`` and ``ack``
levels, which cross through synchronizers of their own. If metastability lets the core see the
buffer empty one cycle before ``aligned`` falls, release 1.1 records UNDERFLOW for the lane in
place of LOST. The property check of the link control (``formal/``) shows this on the release 1.1
RTL.

``rtl.patch`` changes the deskew unit only. The registers that release 1.1 sets in the cycle that
leaves RUNNING (``lost``, ``overflow_seen``, ``underflow_seen``) now hold that cycle's view, and
three new 4-bit registers (``lost_recorded``, ``overflow_recorded``, ``underflow_recorded``) record
the cause one core cycle later, adding every lane that is seen lost in that cycle. A lane seen lost
then clears the overflow and underflow view, so LOST stays ahead of OVERFLOW and UNDERFLOW. The
reads, ``sample_valid`` and the sample path are unchanged. The STATUS event bits are set one core
cycle later than in release 1.1.

``tb.patch`` tightens the testbench's checks after a lane reset: LOST for the reset lane and no
UNDERFLOW bit at all, where release 1.1's bench allowed UNDERFLOW for the reset lane.

``faults/released_status.patch`` takes the fix back out of ``rtl.patch`` (the new registers then
record the stop cycle's view unchanged, one cycle later). The sign-off configuration plants it and
runs the bounded property check from reset (``make proof-trace``), to show in every run that the
check fails on release 1.1's logic.

Size of the change
------------------

The patched copy's synthesis (the frozen flow's script and settings) has 12 new registers, and 23
gates in their fan-in cones back to existing registers, 35 cells in all. The whole netlist's count
is no guide, because synthesis of the patched copy chose other structures elsewhere (36,561 cells
against 36,748 for release 1.1).

The ECO copies these cones into release 1.1's final database (``flow/cones.py``, ``layout.tcl``). The
new registers are scan flip-flops, so the sign-off configuration's targets for the change were set
from this count before the first sign-off run of the ECO layout:

==================  ========  ===============================================================
Figure              Bound     Basis
==================  ========  ===============================================================
``cells_moved``     0         every start cell is locked
``cells_added``     150       35 cells of the change, up to 15 buffers for the new nets, which
                              span the 0.53 mm over which the status registers lie, and up to
                              two filler cells put back beside each new cell
``cells_removed``   100       no logic cell, and the filler under each new cell
``nets_rerouted``   350       about 80 nets with new or other pins, and the neighbours that the
                              router moves, about three times as many again (release 1.1's
                              ECO stage rerouted 289 nets around 70 changed ones)
==================  ========  ===============================================================
