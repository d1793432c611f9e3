Release 1.0
===========

Release 1.0 of Carvel-IQI is the block ``iqi`` built from commit 82021ef. Later commits change documents only, and no file that the build or the checks read.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict line
   * - run 19: ``make signoff`` in a clean clone at 82021ef, with an empty build folder
     - ``SIGNOFF PASS iqi: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (runs/excerpts/run19_signoff.txt), in 26 minutes, with every own check passing
   * - ``signoff run signoff/iqi.toml --release`` on the build of run 19
     - ``SIGNOFF PASS iqi: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the report marked as a release (runs/excerpts/run19_release.txt)
   * - run 18: ``make signoff`` in a clean clone at 40e9d28
     - ``SIGNOFF PASS iqi: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (runs/excerpts/run18_signoff.txt)
   * - run 17: the same at 7ca1443, then ``signoff run --release`` on its build
     - ``SIGNOFF PASS iqi: 30 passed; not applicable: frozen, rebuilt, levels, faults`` both times (runs/excerpts/run17_release.txt)

Commit 40e9d28 adds to 7ca1443 the slow-corner clock reports of the hand-off and the script of the hand-off reading (runs/11). Commit 82021ef replaces code of the clock-tree and Gray-bus checks, of the hand-off reading and of the read-pointer step that repeated existing procedures by calls to them. The layout of all three is the same file, byte for byte, and the own checks' tables are the same. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in this block: nothing is frozen, no view is rebuilt, no macro is a hardened block of the project's, and no fault is listed.

The project's own checks on the layout of run 19:

====================  ======  =====================================================================================
check                 result  figures
====================  ======  =====================================================================================
``check-floorplan``   pass    utilization 45.0% at sizing, outline 1.2500, pins, macros, keep-outs, scan chains
``check-gray``        pass    bit delay at most 2.01 ns against 6.5 ns, skew at most 0.56 ns against 1.0 ns, at ss
``check-clock-tree``  pass    core_clk 2.84 ns and 0.418 ns, lane clocks at most 1.77 ns and 0.168 ns, at ss with OCV
``check-scan``        pass    8 chains of 886 to 887 flip-flops, no mismatch
``check-reset-x``     pass    no unknown control output after reset, RTL and routed netlist
====================  ======  =====================================================================================

Hand-off
--------

``make handoff`` builds the package into ``build/iqi/handoff`` from a clean checkout in about 4 minutes on 8 threads. The flow's tools are listed in tools/README.rst, and ``make tools-check`` says whether they are present. ``build/`` may be a link to a folder elsewhere.

========================================  ==================================================================================
file                                      contents
========================================  ==================================================================================
``iqi.gds``                               layout with the SRAM cells merged
``iqi.lef``                               abstract: outline, pins on their edges and layers, met5 supply pins, obstruction on met1 to met4
``iqi_ss_100C_1v60.lib`` and tt, ff       timing views of func, one corner each
``iqi.v``                                 netlist of the final layout
``iqi_ss_100C_1v60.spef`` and tt, ff      the flow's extraction of the final layout
``iqi_func.sdc``, ``iqi_shift.sdc``       constraints of both modes, as used at sign-off
``clocks_func_ss_100C_1v60.rpt``          slow-corner clock report of func: core_clk, lane_clk0 to lane_clk3, reg_clk
``clocks_shift_ss_100C_1v60.rpt``         slow-corner clock report of shift: test_clk
========================================  ==================================================================================

The integration notes describe the views, the clocks, the resets, the link start and latency, the capture bus, test, power and the Gray-bus report.

Known weaknesses
----------------

- The timing views are timed with the flow's own extraction. At the core-clock ports they were optimistic by up to 0.28 ns in setup and 0.15 ns in hold against flat timing with the sign-off parasitics (runs/11).
- A lane reset while RUNNING could report UNDERFLOW instead of LOST if metastability lets the empty buffer through one cycle before the lost alignment. No simulation can show it.
- The testbench never runs the block in test mode. The scan shift simulation and the equivalence proof cover that mode, and hold in test capture, for which the read-pointer delay cells are sized, is timed only by the flow.
- The SRAM timing and power figures rest on the macros' typical-only views and are estimates.
- The hand-off views have not been used at a chip level beyond the reading of runs/11.
