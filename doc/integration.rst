Integration notes
=================

Carvel-IQI is delivered as the hardened block ``iqi``. The ASIC places two copies, one per RF output. Each copy is the same GDS, abstract and timing views. This document lists what chip integration needs beyond the interface document.

Hand-off views
--------------

``make handoff`` rebuilds every view from the checkout into ``build/iqi/handoff``.

============  ===================================  =======================================================================
view          file                                 notes
============  ===================================  =======================================================================
layout        ``iqi.gds``                          SRAM layouts merged, pin shapes on datatypes 16 and 20
abstract      ``iqi.lef``                          pins on met2 and met3, obstruction on met1 to met4, supply pins on met5
netlist       ``iqi.v``                            routed netlist with scan, without fill and taps
timing views  ``iqi_CORNER.lib``                   one per corner, each written in a session with that corner alone
parasitics    ``iqi_CORNER.spef``                  one per corner
constraints   ``iqi_func.sdc``, ``iqi_shift.sdc``  the block's own constraints by mode
============  ===================================  =======================================================================

The SRAM macros have a typical-corner Liberty view only. Every figure of the timing views that passes through an SRAM is an estimate, and the constraints derate those macros by 10% instead of 5%.

Pins and floorplan
------------------

Pins stand on the edges given in the interface document: lanes and the release strobe on the west edge (lane 0 to the south), samples on the east edge, the register port and ``capture_out`` on the north edge, ``capture_in``, the core clock and reset and the test ports on the south edge. ``core_clk`` enters below the gap between the columns of stages 2 and 1, near mid-width. ``capture_in`` and ``capture_out`` sit at the two ends of the capture channel, so the capture bus crosses the block at right angles to the sample flow, as the loopback receiver to the south and the capture memory to the north expect.

The block uses met1 to met4 for signals. The chip's routing may cross it on met5 only, between the block's met5 straps.

Clocks
------

=============  ========  ====================================================================
clock          period    notes
=============  ========  ====================================================================
``core_clk``   13.02 ns  from the sample-clock tree; insertion delay budget 3.5 ns at ss
``lane_clkN``  13.02 ns  recovered clock of lane N, same frequency as ``core_clk``, any phase
``reg_clk``    20 ns     asynchronous
=============  ========  ====================================================================

In test mode (``test_mode`` = 1) every domain runs on ``core_clk``, which then carries the 50 ns test clock.

Power
-----

The supply nets are ``VPWR`` and ``VGND`` on met5 straps. The block's own static IR drop limit is 3% per rail with 5 mW per SRAM. Since the drops of block and chip add, the chip's grid must keep its own share within what is left of the chip-level budget.

Timing budgets at the ports
---------------------------

The port budgets of the constraints are the chip's: lane inputs 5.2 ns, sample outputs 5.9 ns, register port 10 ns each way, capture bus 6.5 ns each way, the release strobe and the test ports half (func) or 40% (shift) of their clock. They count from the mean clock arrival at the block's registers. The capture bus passes through exactly two core-clock registers, ``u_capture_south`` within about 100 um of the south edge and ``u_capture_north`` within about 100 um of the north edge.
