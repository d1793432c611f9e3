Own checks on bad inputs
========================

Each check that the project writes was run once on an input made wrong on purpose, in a scratch folder outside the repository, and failed as it should.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - bad input
     - result
   * - ``check-floorplan``
     - a placed database with stage 1's history macro set to R0, the capture-channel blockage removed and core_clk moved east
     - 4 rows fail: pins on the south edge (163 of 164), macro orientation, keep-out in the capture channel (3%), core_clk under the gap; exit 1
   * - ``check-gray``
     - parasitics estimated from a placed design without clock tree
     - 9 of 24 rows fail (read pointers 8.43 ns at ss); exit 1
   * - ``check-gray``
     - a parasitics path that does not exist
     - cannot read the ss_100C_1v60 parasitics; exit 1
   * - ``check-gray``
     - a time-out of 3 s
     - gray buses: timed out; exit 1
   * - ``check-clock-tree``
     - limits of 2.5 ns and 0.3 ns for core_clk
     - core_clk fails (2.791 ns, 0.381 ns); exit 1
   * - ``check-clock-tree``
     - parasitics of another layout
     - fails, naming the clock nets without parasitics
   * - ``check-scan``
     - the floorplan database, before the chains are stitched
     - chain 0 is broken: 0 scan loads on net scan_in[0]; exit 1
   * - ``check-scan``
     - chain 0 given one flop too many
     - 475 mismatches, 1 of 8 chains failed; exit 1
   * - ``check-reset-x``
     - the placed netlist before scan_out was gated by test_mode
     - scan_out unknown in 600 of 600 samples; exit 1
   * - ``equivalence``
     - one and2 gate of the placed netlist changed to or2
     - not equivalent, difference at sample_data[24]; exit 1
   * - ``equivalence``
     - scan_out gate 3 changed from and2 to or2
     - the functional job finds the difference at scan_out[3]

The scan trace was later extended to follow the inverter pairs that timing repair puts on the scan_en tree. Before that change it failed on the routed netlist with "SCE of u_core_reset_sync.reset_stage1 not driven from scan_en", a false miss that the change cured.
