Release 1.1
===========

Release 1.1 of Carvel-IQI is the block ``iqi`` built from commit 43b83af. Later commits change documents only, and no file that the build or the checks read. It replaces release 1.0 (commit 82021ef), whose timing views were kinder than the block's own sign-off at the core-clock ports.

Changes from 1.0
----------------

- The flow's parasitics are now extracted as the sign-off command extracts them, in OpenROAD with the kit's rules and via resistances, and its SPEF is the sign-off command's line for line. The routing, ECO stage, clock reports and hand-off views rest on it. With it the ECO stage repaired one slew violation in one round, so the layout differs from 1.0 by 58 cells (runs/12).
- The timing views come in late and early pairs, for func at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 and for shift at ss_100C_1v60 and ff_n40C_1v95. Their clock-to-output arcs carry the constraints' derates, which the model writer leaves out. Each view's header names its mode, corner, side, parasitics and arcs.
- ``make handoff-read`` reads every view in an empty top beside flat timing with the sign-off parasitics. Every data port group agrees within 0.004 ns in setup and hold at every mode and corner.
- The testbench has a test-mode run and a check of a write held through a register reset, which catch three of release 1.0's six surviving mutants. The other three are listed with their reasons (runs/13). The design is unchanged.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict line
   * - run 22: ``make signoff`` in a clean clone at 43b83af, with an empty build folder
     - ``SIGNOFF PASS iqi: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (runs/excerpts/run22_signoff.txt), in 29 minutes, with every own check passing
   * - ``signoff run signoff/iqi.toml --release`` on the build of run 22
     - ``SIGNOFF PASS iqi: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the report marked as a release (runs/excerpts/run22_release.txt), in 24 minutes
   * - run 21: ``make signoff`` in a clean clone at 53ad891, with an empty build folder
     - ``SIGNOFF PASS iqi: 30 passed; not applicable: frozen, rebuilt, levels, faults`` (runs/excerpts/run21_signoff.txt), in 33 minutes, with every own check passing
   * - ``signoff run signoff/iqi.toml --release`` on the build of run 21
     - ``SIGNOFF PASS iqi: 30 passed; not applicable: frozen, rebuilt, levels, faults``, the report marked as a release (runs/excerpts/run21_release.txt), in 25 minutes

Commit 43b83af adds to 53ad891 a review of the change: the testbench's two copies of a strobe attempt became one task, the late and early views are written by a simpler pass that gives the same files, and the make rules share the naming of mode and corner. Runs 21 and 22 built the same final DEF, byte for byte, and gave the same check, own-check and reading tables. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge in this block: nothing is frozen, no view is rebuilt, no macro is a hardened block of the project's, and no fault is listed. The record check passed on all 22 recorded figures, within 2% of runs/signoff.csv, which was therefore not renewed.

Figures that moved from 1.0, both from the sign-off command:

=====================================  ===============  ===============
figure                                 1.0 (run 19)     1.1 (run 22)
=====================================  ===============  ===============
setup slack (shift, reset bound)       +0.332 ns        +0.346 ns
setup slack, func                      +1.64 ns         +1.638 ns
hold slack (func, ff_n40C_1v95)        +0.085 ns        +0.086 ns
placed cells                           44,520           44,578
mutants caught, all and control        27 and 17        29 and 18
branch coverage                        97.2%            97.6%
=====================================  ===============  ===============

Power (122.7 mW), IR drop (0.045%), die area (4.834 mm2), the Gray-bus figures and line coverage (99.4%) are as in 1.0. The core tree's skew with the derates reads 0.419 ns against 0.418 ns.

The project's own checks on the layout of run 22:

====================  ======  =====================================================================================
check                 result  figures
====================  ======  =====================================================================================
``check-floorplan``   pass    utilization 45.0% at sizing, 47.2% placed, outline 1.2500, pins, macros, keep-outs, scan chains
``check-gray``        pass    bit delay at most 2.01 ns against 6.5 ns, skew at most 0.56 ns against 1.0 ns, at ss
``check-clock-tree``  pass    core_clk 2.84 ns and 0.419 ns, lane clocks at most 1.77 ns and 0.168 ns, at ss with OCV
``check-scan``        pass    8 chains of 886 to 887 flip-flops, no mismatch
``check-reset-x``     pass    no unknown control output after reset, RTL and routed netlist
====================  ======  =====================================================================================

Hand-off
--------

``make handoff`` builds the package into ``build/iqi/handoff`` from a clean checkout in about 5 minutes on 8 threads. The flow's tools are listed in tools/README.rst, and ``make tools-check`` says whether they are present. ``build/`` may be a link to a folder elsewhere.

==============================================  ==================================================================================
file                                            contents
==============================================  ==================================================================================
``iqi.gds``                                     layout with the SRAM cells merged
``iqi.lef``                                     abstract: outline, pins on their edges and layers, met5 supply pins, obstruction on met1 to met4
``iqi_func_CORNER_late.lib``, ``_early.lib``    timing views of func at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, for ``read_liberty -max`` and ``-min``
``iqi_shift_CORNER_late.lib``, ``_early.lib``   timing views of shift at ss_100C_1v60 and ff_n40C_1v95
``iqi.v``                                       netlist of the final layout
``iqi_CORNER.spef``                             extraction of the final layout, the same as the sign-off extraction
``iqi_func.sdc``, ``iqi_shift.sdc``             constraints of both modes, as used at sign-off
``clocks_func_ss_100C_1v60.rpt``                slow-corner clock report of func: core_clk, lane_clk0 to lane_clk3, reg_clk
``clocks_shift_ss_100C_1v60.rpt``               slow-corner clock report of shift: test_clk
==============================================  ==================================================================================

The integration notes describe the views and how to read them, the reset bound, the clocks, the link start and latency, the capture bus, test, power and the Gray-bus report.

Known weaknesses
----------------

- The views can't hold the resets' bound of 6.5 ns from the pin to the reset synchronizers. They carry a setup arc against the reset's clock instead, kinder than the bound by up to 15 ns in func and 47 ns in shift. The integration notes give the block's own delay from each reset pin, which the chip must keep within the bound.
- Three mutants survive the testbench: ``reg_ready`` in ``take`` moves the acknowledge one register cycle within the interface's bounds, and the upper table's ``select1`` and ``accept`` for ``access_write`` change only pins of idle SRAM ports (runs/13).
- A core reset alone applied while the clock is stopped in test mode let the register side take a request on a stale view of the core and the core carry a history read out twice. That use is outside the interface's reset minimum, but it was seen in simulation (runs/13).
- A lane reset while RUNNING could report UNDERFLOW instead of LOST if metastability lets the empty buffer through one cycle before the lost alignment. No simulation can show it.
- Hold in test capture, for which the read-pointer delay cells are sized, is timed only by the flow.
- The SRAM timing and power figures rest on the macros' typical-only views and are estimates.
- The views have been read in an empty top in the router and in OpenROAD, not at a chip level.
