RTL check, read-pointer buses and clock trees closed
====================================================

Run 12 left the sign-off command's ``rtl`` check open, and the project's clock-tree and Gray-bus checks did not yet measure with the derates that the targets state (runs/09). Runs 13 to 17 closed both. Run 15 was the first SIGNOFF PASS, and run 17 is the closing run of the final scripts: ``make signoff`` in a clean clone at commit 7ca1443, with ``build/`` linked to an empty folder.

RTL check
---------

The ``rtl`` report of run 12 listed 32 bits of ``u_rotator.rotated`` as differing from the RTL. Its ``points.txt`` showed why: 62 registers had no partner in the other design, bits 8 to 14 of the low partial product and bits 8 to 31 of the product I·c, for both samples. Every difference came through them. These registers sat in unpacked arrays (``partial_low[2][4]``, ``product[2][4]``).

The arithmetic was not at fault. The fan-in cones of those registers and of ``rotated`` were cut from the synthesized netlist and simulated against the RTL's expressions: 200,000 operand pairs for the partial product, extremes included, and 400,000 sets of product register values for the sums, half of them outside any reachable range. No bit differed, so the netlist computes the full 33-bit sums and synthesis narrowed nothing.

Each product now has its own generate scope with plain vector registers (``u_rotator.g_sample[S].g_product[K].partial_low``). This is the one RTL change after the freeze (commit 7a72bbb). On a layout built from it, ``rtl`` passed 7 of 7 items, ``equiv`` passed, and the testbench, coverage (99.4% lines, 97.2% branches), mutants (90%, 85%) and the project's equivalence proof gave the same results as before. The pending row was removed.

Read-pointer Gray buses
-----------------------

On run 12 the read-pointer buses had 0.67 to 0.84 ns of late-only skew, and 0.73 to 1.02 ns with the derates (lane 2 over 1.0 ns). The paths showed the cause. Each pointer flop also drives the lane's read multiplexer and the core's compare logic. Repair had buffered that net and padded the synchronizer branch for hold in test capture with cells of unequal delay, a 1.2 ns delay cell on two bits and a small buffer on the others::

  1    0.002    0.100    1.219    2.127 v hold8304/X (sky130_fd_sc_hd__dlygate4sd3_1)
  1    0.002    0.040    0.321    1.305 v hold8476/X (sky130_fd_sc_hd__clkbuf_4)

After global placement each read-pointer flop is now moved beside its first synchronizer flop, its other loads go behind a buffer, and every bit takes the same delay cell ahead of the synchronizer (flow/gray_pointers.tcl). Both nets at the flop are kept from repair. A plain buffer in place of the delay cell missed hold in test capture at ff by 0.068 ns, because in test mode the lane flops are clocked about 0.37 ns after the core flops of their tile. The core-side paths through the new fan-out buffers have at least 3.53 ns of setup slack at ss.

Clock trees
-----------

With the derates kept, the core tree of run 13 failed at ss: 3.43 ns of insertion and 0.719 ns of skew after the common-path credit, against 3.5 and 0.6 ns. The tree builder had balanced it to 0.12 ns on its own estimate. Routed, the late branch's long mid-level nets (700 to 780 um, slews of 0.25 to 0.29 ns) had 25 to 30% more capacitance than that estimate. The worst pairs part two levels below the root, so almost the whole insertion delay counts towards the derate.

Each variant below was built from the same placement and judged by ``check-clock-tree`` with the sign-off command's parasitics unless noted. The flow's own parasitics read the core tree lighter: for rules on every level they gave 0.584 ns of skew where the sign-off parasitics gave 0.707 ns, so a variant is passed only on the latter.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - core tree
     - insertion (ns)
     - skew (ns)
     - result
   * - run 13: rules on the upper half of the levels, slew aim 0.13 ns
     - 3.428
     - 0.719
     - fail
   * - rules on every level but the leaves
     - 3.406
     - 0.707
     - fail
   * - heavier wire estimate for the builder (flow's parasitics)
     - 3.727
     - 0.678
     - fail
   * - repeaters every 300 or 400 um (the builder's own latency)
     - 3.9 to 4.9
     - not measured
     - fail
   * - the layout tool's own balancing of the routed tree (flow's parasitics)
     - all sinks about 0.3 ns later
     - 0.25 nominal
     - insertion over
   * - run 14: rules on every level, slew aim 0.16 ns (488 leaves)
     - 3.243
     - 0.594
     - pass
   * - slew aim 0.18 ns for every tree
     - 2.823
     - 0.421
     - lane clock pins at 161 ps at tt, over 150
   * - run 16: core tree at 0.18 ns, lane and register trees at 0.16 ns
     - 2.840
     - 0.418
     - pass

Run 14 passed by 6 ps, and run 15 signed it off. Run 16 keeps the lane trees' slew where the clock-pin limit holds and gives the core tree fewer, fuller leaves in ten levels in place of eleven.

Closing run
-----------

Run 15 was ``make signoff`` in a clean clone at commit 93cb782: SIGNOFF PASS with 30 checks passing, and every own check passing, in 28 minutes. Run 17 repeated it at commit 7ca1443 with the core tree of run 16: SIGNOFF PASS, 30 checks passing, ``frozen``, ``rebuilt``, ``levels`` and ``faults`` with nothing to judge, the record check within 2% on 22 figures, and every own check passing (floorplan, Gray buses, clock trees, scan shift, four-state reset on the RTL and the routed netlist), in 30 minutes. Its final DEF is the same file, byte for byte, as run 16's.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure at ss_100C_1v60 unless noted
     - run 12
     - run 15
     - run 17
   * - sign-off verdict
     - OPEN (rtl)
     - PASS, 30 checks
     - PASS, 30 checks
   * - setup slack, both modes (ns)
     - +2.01
     - +2.15
     - +0.33 (shift), +1.64 (func)
   * - hold slack, ff (ns)
     - +0.102
     - +0.075
     - +0.085
   * - core_clk insertion, skew with OCV (ns)
     - 3.345, 0.584
     - 3.243, 0.594
     - 2.840, 0.418
   * - lane clocks, worst insertion and skew with OCV (ns)
     - 1.895, 0.171
     - 1.722, 0.161
     - 1.772, 0.168
   * - read-pointer buses, worst bit delay and skew with OCV (ns)
     - 2.200, 1.024
     - 2.025, 0.425
     - 2.014, 0.390
   * - write-pointer buses, worst bit delay and skew with OCV (ns)
     - 0.970, 0.235
     - 0.994, 0.223
     - 1.336, 0.557
   * - clock pins, worst slew at tt (ps)
     - 97.0
     - 119.8
     - 117.1
   * - power (mW)
     - 127.6
     - 125.6
     - 122.7
   * - cells placed and repaired, routed
     - 40,439, 45,558
     - 40,594, 45,514
     - 40,594, 45,520

Run 12's clock and Gray figures with OCV are those of the new checks on its layout (runs/09). Excerpts of run 17's reports are in ``runs/excerpts/run17_*.txt``.

Not checked, and weaknesses
---------------------------

- The read-pointer delay cells were sized for hold in test capture (test_mode 1, scan_en 0), which only the flow's own timing covers. The sign-off modes are func and shift.
- ``rtl`` still rests on 20,000 random cycles for the 800 multiplier and adder register bits that its proof leaves undecided, as it says in a note.
- The smallest setup slack of run 17 is the 6.5 ns bound on the reset inputs in shift, from core_rst_n to the register port's read data. It moved between +0.33 and +2.40 ns over runs 13 to 16 with the reset buffer tree.
- The variants of the clock tree were judged on one placement each. The credit for the common clock path is the project's own computation (runs/09).
