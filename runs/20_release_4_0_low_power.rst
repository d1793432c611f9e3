Run record 20: the low-power revision (release 4.0)
===================================================

Release 4.0 is release 1.4's function at lower power in release 1.4's slot, with clock gates on the SRAM ports, the elastic-buffer entries and the configuration registers, and power recovery by downsizing after routing. The plan, the gates and the power tables are in the specification, section Low-power revision. This record covers the power analysis of release 1.4, the first bench runs, the layouts and trials, and the sign-off runs.

Power analysis
--------------

Run 57 is ``signoff run signoff/iqi_1_4.toml -j 4 --only power`` on the working build's release 1.4 layout (DEF ``a3e3f9f5``, the signed-off digest), which gave ``power_mw=122.73``. ``make power-table POWER_RUN=build/lp_base`` summed its ``power/instances.tsv``: 82.730 mW from the file and 40 mW for the eight SRAMs, equal to the report's figure. The SRAM views gave 20.07 mW, the tables 8.52 mW of it and the stage SRAMs 11.55 mW, and the clock trees 13.85 mW. The script was seen to fail on a copy of the file with one row broken (``power table: fail: ... unparsed row``).

Bench
-----

The first revision RTL (b08b9c1's patch without the reset term) failed four bench runs: ``registers`` (``register 0x004 reads 0x00000000, expected 0x00004000``), ``resets`` (``register 0x00a reads 0x00000000``), ``noise`` and ``ratio`` (the noise path's pairs all zero). A probe bound into the register block showed the matrix register at zero from time 0: the two-state simulator gave the synchronized core reset no falling edge, and the gated registers had no clock edge in reset to load their reset values on. The four-state simulator of the output comparison passed the same runs. With the gates open in reset the bench passed 18 of 18 runs with release 1.4's figures (2 samples per cycle, read to output 9, spread 0 over 27 restarts). ``make compare-outputs`` found the sample, capture and register-port outputs of the workload and restart runs equal to release 1.4's at every edge (68,524 and 12,720 edges), and failed, as it must, on a copy of release 1.4 with one bit of the matrix's rounding constant changed.

Layouts
-------

==================================  =================  =================
figure                              first (run 58)     final (run 59)
==================================  =================  =================
synthesized cells                   35,233             35,233
utilization at sizing               44.8%              44.8%
placed setup slack (flow, ss)       +0.77 ns           +0.77 ns
global-route overflow               none               none
routed setup slack (flow, ss)       +1.42 ns           +1.42 ns
after power recovery                not run            +0.732 ns
DEF                                 ``25a20d53``       ``76756ad6``
power (sign-off)                    102.869 mW         102.047 mW
==================================  =================  =================

The first layout was built at b08b9c1 with ``eco_clock_pin_slew`` of 0.22 ns in the settings, as releases 2.0 and 3.0 have. Its ECO stage ran three rounds that changed nothing, since the one clock driver over the aim was table low's port-0 gate, already ``sdlclkp_4``. The setting was then taken out, so the final layout has the same stages up to the spares and adds the power recovery. A placement of the RTL before the reset term was added (trial P0) had +0.30 ns of placed slack and 46.4% placed utilization.

Trials
------

The trials ran in a scratch build folder with the revision's make rules (``LOW_BUILD=build/lp_gt``).

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - trial
     - change
     - result
   * - L1
     - a gate ECO moving table low's port-0 gate beside its macro clock pin, and downsizing aimed at 0.70 ns
     - the gate was legalized 136 um east along the macro's south edge, and the pin still read 0.292 ns at ss; 4,618 cells resized, routed setup +0.647 ns, under the floor
   * - L2
     - downsizing alone, aimed at 0.75 ns
     - 4,537 cells resized, routed setup +0.629 ns; power 101.97 mW (``--only power``)
   * - L3
     - downsizing aimed at 0.70 ns, then rounds of setup repair to the floor
     - 4,621 cells resized, one round (160 nets), setup +0.732 ns, hold +0.103 ns; DEF ``76756ad6``, equal to the working build's, which failed sign-off ``electrical`` (runs 59 and 61)
   * - L4
     - L3 with the slew and load limits repaired after the downsizing and in every round
     - 4,631 cells resized, three rounds (182, 84 and 58 nets), setup +0.732 ns, hold +0.104 ns, no net over its limits; DEF ``7ac3dfd2``, equal to the working build's

The pin of L1 lies on the table's west edge in the 20 um strip along the core's edge, where no cell may stand, and the rows next to the macro's corner were full, so the gate ECO was dropped and the pin's slew is listed (design review LF2).

Sign-off
--------

Run 62, ``signoff run signoff/iqi_lowpower.toml -j 8`` on the working build of 08f2480 (DEF 7ac3dfd2), gave ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels`` in 47 minutes (runs/excerpts/run62_signoff.txt), with ``record`` held to run 63's rows, which were written while it ran. Run 63 wrote those rows with ``--record`` on the checks that give them (runs/excerpts/run63_record.txt). Run 64, ``make signoff-lowpower`` in a clean clone at 4d770be with an empty build folder, rebuilt releases 1.1 to 1.4 to their digests (683474c8, 2fc415f4, 77593c0b, a3e3f9f5), found the pin table equal to release 1.4's rebuilt layout, built the revision's layout to the working build's DEF (7ac3dfd2), and gave ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels``; make exited 0 after 83 minutes (runs/excerpts/run64_signoff.txt). Run 65, ``signoff run signoff/iqi_lowpower.toml -j 8 --release --out build/signoff_release`` on run 64's build, gave ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels`` with the report marked as a release, in 31 minutes (runs/excerpts/run65_release.txt).

===========================================  ==================================================================
check on run 64's build                      figures
===========================================  ==================================================================
sign-off ``slack``                           setup +0.734 ns (func, ss_100C_1v60), shift +1.028 ns, hold +0.104 ns (ff_n40C_1v95)
sign-off ``power``, ``goals``                102.047 mW at tt_025C_1v80 against at most 105.0 mW
sign-off ``clocks``                          worst register clock pin 124 ps at tt
sign-off ``mutants``                         28 of 30 and 18 of 20; survivors 1, 9, 91 and 105
sign-off ``ir``                              0.028% (0.50 mV) per rail
output comparison                            workload 68,524 edges and restart 12,720 edges equal to release 1.4's
``check-clock-tree``                         ``core_clk`` 3.449 and 0.549 ns, lane clocks at most 2.601 and 0.491 ns
``check-gray``                               bit delay at most 2.015 ns, skew at most 0.572 ns (lane 2 read pointer)
``check-floorplan``                          44.8% at sizing, 47.4% placed, pin shapes as in the table
``check-scan``                               8 chains of 889 to 890 flops, shift passes
``check-reset-x``                            RTL and routed netlist pass
``check-spares``                             780 spares in 60 clusters, 2.19%, reach 199.9 um
abstract                                     outline and 537 pins equal to release 1.4's, obstructions equal
hand-off reading                             every data port group within 0.004 ns of flat timing
``make proof``                               pass
===========================================  ==================================================================

The worst setup path at ss_100C_1v60 in func runs from the matrix's output register ``u_matrix.pair_out[40]`` to the rotator's partial sum ``g_sample[1].g_product[0].partial_high[22]`` (+0.734 ns), at the power recovery's floor plus what rerouting left. The worst hold path at ff_n40C_1v95 runs from lane 3's input register ``word[6]`` into elastic-buffer entry 15 (+0.104 ns), whose clock comes through its gate. The layout picture of run 64 is doc/layout.png.

Files that the earlier releases read
------------------------------------

The stage digests of the clean build of releases 1.1 to 1.4 and 3.0 (run 53's folder) name 70 committed files outside ``build/``, and none of them changed between adf4003 and 4d770be (runs/excerpts/release_inputs.txt, written by the command in its first line). Release 2.0 reads the flow's scripts, ``grade_92m/`` and ``constraints/grade_92m/``, none of which changed either. The Makefile and ``scripts/checks.mk`` changed only by new targets, a new include and CI's list, and the own checks' recipes are as they were. So ``make signoff``, ``make signoff-92m`` and ``make signoff-4stage`` were not run again, and run 64's rebuild of releases 1.1 to 1.4 to their digests stands for release 1.4.

Not run or left open
--------------------

Release 2.0 and 3.0 were not rebuilt in this work. The gate ECO of trial L1 was dropped, so table low's port-0 macro pin keeps 0.17 ns of slew at tt (design review LF2). The tree for power was not tried. The power recovery's last round ended with no slew or load miss and no round to spare.
