Releases
========

Mend of releases 2.0, 3.0 and 4.0
---------------------------------

Releases 2.0 and 3.0 are delivered again, laid out from release 1.4's patched copy with the mend of the link status and the register port (``mend/``, design review MS1 and MS2): an overflow that stops the link in ARM or ARMED now sets OVERFLOW, and a register reset drops a HISTORY read that waits for the clearing pass, so later transfers are acknowledged within 32 ``reg_clk`` cycles. Release 2.0 is built from commit a4cb5c1 and release 3.0 from a27b57e, each with its first configuration, locked limits and constraints. The first layouts (5760f66, adf4003) carry both faults. Release 4.0 is delivered again with the mend put into its first layout by an ECO, built from commit 0d55c52 (Release 4.0). Release 1.4 was not laid out again and carries both faults (record 21).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict line
   * - run 71: ``make signoff-92m`` in a clean clone at a4cb5c1 with an empty build folder
     - ``SIGNOFF PASS iqi-92m: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run71_signoff.txt), in 72 minutes with the rebuild of releases 1.1 to 1.4 to their digests; DEF 1b990c30, the digest that make checks; the abstract comparison, the view reading, every own check and the property check on the mended copy passed
   * - run 75: ``signoff run signoff/iqi_92m.toml -j 8 --release`` on the build of run 71
     - ``SIGNOFF PASS iqi-92m: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run75_release.txt)
   * - run 72: ``make signoff-4stage`` in a clean clone at a27b57e with an empty build folder
     - ``SIGNOFF PASS iqi-4stage: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run72_signoff.txt), in 76 minutes; DEF 5b691feb; the view reading, every own check and the property check on the mended copy passed
   * - run 77: ``signoff run signoff/iqi_4stage.toml -j 8 --release`` on the build of run 72
     - ``SIGNOFF PASS iqi-4stage: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run77_release.txt)

===========================================  ================  ================  ================  ================
figure                                       2.0 (run 42)      2.0 (run 71)      3.0 (run 53)      3.0 (run 72)
===========================================  ================  ================  ================  ================
setup slack, at ss_100C_1v60                 +0.783 ns         +0.690 ns         +1.592 ns         +1.279 ns
hold slack                                   +0.058 ns         +0.042 ns         +0.090 ns         +0.032 ns
``core_clk`` insertion, skew (ss, OCV)       3.134, 0.540 ns   3.036, 0.556 ns   3.371, 0.587 ns   3.364, 0.541 ns
Gray buses, worst delay and skew             2.05, 0.584 ns    2.03, 0.442 ns    2.03, 0.585 ns    2.02, 0.411 ns
power, sustained workload                    150.5 mW          147.8 mW          137.7 mW          140.5 mW
die                                          4.834 mm2         4.834 mm2         5.782 mm2         5.781 mm2
cells in the sign-off count                  47,618            48,182            47,571            48,647
spare cells                                  741               767               806               832
mutants caught                               29, 17            29, 16            29, 18            29, 18
===========================================  ================  ================  ================  ================

Release 2.0 keeps release 1.4's outline, pins and abstract. Release 3.0's outline follows its sizing rule from the mended netlist, a core 0.46 um narrower than the first delivery's, with 166 pins 0.46 um further west (design review MF2), and the chip takes its new abstract. Its settings now put a buffer ahead of each early core leaf in the ECO stage (MF1). Hand-off: ``make grade-handoff`` and ``make four-handoff``, as below. The Gray-bus tables of both layouts are in the integration notes.

Release 4.0
-----------

Release 4.0 of Carvel-IQI is the block ``iqi`` built from commit 0d55c52, the low-power revision of release 1.4 for the same slot of the same ASIC, with the mend of the link status and the register port. It is release 1.4's function, registers, ID value (``0x49510183``), latencies, clocks and port budgets, with clock gates on the SRAM ports, the elastic-buffer entries and the configuration registers, and power recovery after routing. Its sign-off configuration is ``signoff/iqi_lowpower.toml`` (name ``iqi-lowpower``), which includes the revision's locked limits (release 1.4's and a goal of ``power_mw`` at most 105.0), and its flow settings are ``low_power/settings.tcl``, read after the flow's own. It reads release 1.4's constraints of both modes. It is **signed off**: ``make signoff-lowpower`` in a clean clone at 0d55c52 gave SIGNOFF PASS (run 80), and the release bars passed on the same build (run 81). Its first layout, built from commit 4d770be and signed off by runs 64 and 65 (and again by run 76 at 9bb2548, DEF 7ac3dfd2), carries both faults of release 1.4 (design review MS1, MS2); the delivered layout is that layout with the mend added by an ECO on its routed database (design review ME1, ``mend/README.rst``). Its property check reads its own mended link logic, with the buffer entries behind their clock gates (MS3).

Changes from 1.4
~~~~~~~~~~~~~~~~

- Ten SRAM port clock gates, open for the select cycle and the one after it, on port 0 of every SRAM and port 1 of the two tables; 64 elastic-buffer entry gates in place of the hold multiplexers; five gates on the 32-bit configuration registers, open in reset. Every gate is the ``clock_gate`` wrapper with its test enable on ``scan_en`` (``low_power/rtl.patch``).
- The outputs of the workload and restart runs are equal to release 1.4's at every clock edge (``make compare-outputs``, now against release 1.4's mended copy), and release 1.4's bench passes with release 1.4's figures.
- Every layer is new. Outline, ports, pin shapes, pin order and supply pins equal release 1.4's (sign-off ``frozen``, the pin table).
- After the spares are in, cells on paths with slack are downsized to 0.65 ns of setup slack at the slow corner (``low_power/eco.tcl``).
- Spares of its own, 780 in 60 clusters, placed by release 1.3's planner and ECO step. No spare is used.
- Power on the sustained workload 102.1 mW at 13.02 ns, against 122.7 mW.
- The mend of the link status and the register port (interface document, STATUS and Transfer), put into the layout after the power recovery by an ECO: four new registers and the new cones of nine, 96 cells in and 12 out, 154 nets routed again, with every other cell in place (``mend/``). The outputs of the workload and restart runs equal those of release 1.4's mended copy.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict line
   * - run 58: ``signoff run signoff/iqi_lowpower.toml --record`` on the first revision layout (DEF 25a20d53), before power recovery
     - ``SIGNOFF PASS iqi-lowpower: 31 passed; not applicable: rebuilt, levels, record`` (runs/excerpts/run58_signoff.txt), 102.87 mW; its rows were the first of ``iqi-lowpower``
   * - run 59: the same with ``--record`` on the layout after the first power recovery (DEF 76756ad6)
     - stopped after LVS once ``electrical`` had failed (two hold buffers over the slew limit, design review LF6; runs/excerpts/run59_signoff.txt)
   * - run 61: ``--record`` on the checks that give the recorded figures, same layout
     - ``electrical`` failed as in run 59 (runs/excerpts/run61_record.txt); its rows were not kept
   * - run 62: ``signoff run signoff/iqi_lowpower.toml -j 8`` on the final layout of the working build (DEF 7ac3dfd2)
     - ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run62_signoff.txt), in 47 minutes
   * - run 63: ``--record`` on the checks that give the recorded figures, same layout
     - ``SIGNOFF PARTIAL``, 14 checks passing, 20 figures written (runs/excerpts/run63_record.txt); these are the rows that later runs are held to
   * - run 64: ``make signoff-lowpower`` in a clean clone at 4d770be with an empty build folder
     - ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run64_signoff.txt), in 83 minutes with the rebuild of releases 1.1 to 1.4 to their digests; DEF 7ac3dfd2; the output comparison, the abstract comparison, the view reading, every own check and the property check passed
   * - run 65: ``signoff run signoff/iqi_lowpower.toml -j 8 --release`` on the build of run 64
     - ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run65_release.txt), in 31 minutes
   * - run 76: ``make signoff-lowpower`` in a clean clone at 9bb2548, the first layout again
     - ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run76_signoff.txt); DEF 7ac3dfd2, with the property check and its fault on the first layout's own sources
   * - run 78: the mend's ECO on the working build of run 76, then ``signoff run signoff/iqi_lowpower.toml -j 8 --only`` the checks of the design, layout, equivalence, timing and power
     - ``SIGNOFF FAIL``: 19 checks passed, ``goals`` gave ERROR for want of the bench's figures, which ``--only`` left out (runs/excerpts/run78_signoff.txt); DEF 73c8e9a8; every own check, the view reading and the output comparison passed
   * - run 79: ``--record`` on the checks that give the recorded figures, same layout
     - ``SIGNOFF PARTIAL``, 14 checks passing, 20 figures written (runs/excerpts/run79_record.txt); these are the rows that later runs are held to
   * - run 80: ``make signoff-lowpower`` in a clean clone at 0d55c52 with an empty build folder
     - ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run80_signoff.txt), in 58 minutes with the rebuild of releases 1.1 to 1.4 and release 4.0's first layout to their digests; DEF 73c8e9a8; the output comparison, the abstract comparison, the view reading, every own check and the property check passed
   * - run 81: ``signoff run signoff/iqi_lowpower.toml -j 8 --release`` on the build of run 80
     - ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run81_release.txt), in 29 minutes
   * - run 82: ``make signoff-lowpower`` in a clean clone at 1d537c8, where the ECO scripts of releases 1.2 and 4.0 source a shared start and end
     - ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run82_signoff.txt), in 71 minutes; DEF 73c8e9a8 again, and release 1.2's DEF 2fc415f4; every step of the make passed
   * - run 83: ``make signoff-lowpower`` in a clean clone at 410808b, where both ECOs take one cone script and shared gate and sweep steps
     - ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run83_signoff.txt), in 72 minutes; the same two DEFs; every step of the make passed

The configuration freezes ports, pins, pin order and outline against release 1.4's final DEF, rebuilt by make (a3e3f9f5), because release 4.0 must drop into release 1.4's slot; every cell, route and layer may change. Its faults are the lane-reset property fault on the mended copy and release 1.4's three spare faults on the delivered DEF. The rows of ``iqi-lowpower`` in ``runs/signoff.csv`` were first written by run 58, the first revision layout to pass every other check, renewed by run 63 on the first layout, whose power recovery had moved setup slack past the record's tolerance, and renewed by run 79 on the mended layout, whose mended synthesis changed the synthesized cells and timed endpoints.

==========================================  ===============  ===============  ===============
figure                                      1.4 (run 36)     4.0 (run 64)     4.0 (run 80)
==========================================  ===============  ===============  ===============
power, sustained workload                   122.7 mW         102.0 mW         102.1 mW
setup slack, func at ss_100C_1v60           +1.617 ns        +0.734 ns        +0.734 ns
setup slack, shift at ss_100C_1v60          +0.345 ns        +1.028 ns        +1.023 ns
hold slack                                  +0.087 ns        +0.104 ns        +0.104 ns
``core_clk`` insertion, skew (ss, OCV)      2.84, 0.420 ns   3.449, 0.549 ns  3.449, 0.549 ns
IR drop per rail                            0.045%           0.028%           0.028%
utilization at sizing                       45.0%            44.8%            44.8%
cells in the sign-off count                 45,452           44,505           44,591
spare cells                                 767              780              780
mutants caught                              29, 18           28, 18           27, 17
DEF                                         a3e3f9f5         7ac3dfd2         73c8e9a8
==========================================  ===============  ===============  ===============

Hand-off: ``make low-handoff`` into ``build/low_power/mend/handoff`` (integration notes, Release 4.0).


Release 3.0
-----------

Release 3.0 of Carvel-IQI is the block ``iqi`` built from commit adf4003, the four-stage derivative of release 1.4 for another ASIC. It is release 1.4's function with a fourth noise stage (``NOISE_STAGES = 4``), ten SRAMs and an outline of its own, at release 1.4's clocks. Its sign-off configuration is ``signoff/iqi_4stage.toml`` (name ``iqi-4stage``), which includes the derivative's locked limits, and its flow settings are ``four_stage/settings.tcl``, read after the flow's own. It reads release 1.4's constraints of both modes. Its first layout is **signed off**: ``make signoff-4stage`` in a clean clone at adf4003 gave SIGNOFF PASS (run 53), and the release bars passed on the same build (run 55). It is delivered again as laid out with the mend at a27b57e (Mend of releases 2.0 and 3.0), and the figures below are the first layout's. The commits from 690a329 to adf4003 changed the tools' table, the picture rule, the tree trials' files, a make target's place in its file and documents, none of which the derivative's build reads, and adf4003 built the same final DEF (914a6934) as 690a329; later commits add run records, excerpts and documents only.

Changes from 1.4
~~~~~~~~~~~~~~~~

- A fourth noise stage: ``STAGE_3`` at ``0x013``, stage 3's COEFFICIENT window at ``0xE00`` to ``0xEFF`` and HISTORY window at ``0xF00`` to ``0xFFF``, two more SRAMs, and the lowest shaped offset lowered by stage 3's ratio. ID ``0x49510184`` (revision field 8 kept, stage count 4).
- The RTL is release 1.4's patched copy with the stage count's default set to 4. The bench is release 1.4's with one patch of the derivative's own, which sets the stage count and changes only what it forces (``four_stage/README.rst``).
- A new outline, 2,687.32 x 2,151.52 um (5.782 mm2), sized by release 1.0's rule. The tables stand in the north band and the four stage columns form the field. Ports, names and the order of the pins along each edge are release 1.4's (sign-off ``frozen``); pin places, cells and routes are new.
- Spares of its own, with a cluster in stage 3's column. No spare is used.
- The flow's clock tree keeps lane-tree buffers in their fences, and an antenna step after the spares buffers any SRAM input that OpenROAD's check names.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict line
   * - run 49: ``make signoff-4stage`` in a clean clone with an empty build folder, started at 097bd64 and advanced to 690a329 (the record rows alone) during its hand-off step
     - ``SIGNOFF FAIL iqi-4stage (not signed off): 31 passed; failed: faults; not applicable: rebuilt, levels`` (runs/excerpts/run49_signoff.txt). Each fault's copy of the project stopped on a full disk (``No space left on device``), filled by kept build folders of earlier runs. Releases 1.1 to 1.4 were rebuilt to their digests, the layout came out at the working build's DEF (914a6934), and the view reading, every own check and the property check passed.
   * - run 50: ``signoff run signoff/iqi_4stage.toml --release`` on the build of run 49
     - the same failure of ``faults`` on the full disk (runs/excerpts/run50_release.txt)
   * - run 51: ``faults`` alone on the build of run 49, after the old build folders were removed
     - ``PASS  faults  4 of 4 items passed`` (runs/excerpts/run51_faults.txt), in 13 minutes; the run is partial by its ``--only``
   * - run 52: ``signoff run signoff/iqi_4stage.toml --release`` again on the build of run 49
     - stopped in its DRC check, without a verdict, when the session that started it ended
   * - run 53: ``make signoff-4stage`` in a clean clone at adf4003 with an empty build folder
     - ``SIGNOFF PASS iqi-4stage: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run53_signoff.txt), in 85 minutes with the rebuild of releases 1.1 to 1.4 to their digests; DEF 914a6934; the view reading, every own check and the property check passed
   * - run 55: ``signoff run signoff/iqi_4stage.toml -j 8 --release --out build/signoff_release`` on the build of run 53
     - ``SIGNOFF PASS iqi-4stage: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run55_release.txt), in 52 minutes
   * - run 54: ``make signoff-92m`` in a clean clone at adf4003 (release 2.0)
     - ``SIGNOFF PASS iqi-92m: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run54_signoff.txt), releases 1.1 to 1.4 and 2.0 at their digests
   * - run 56: ``make signoff`` in a clean clone at adf4003 (release 1.4)
     - ``SIGNOFF PASS iqi-1.4: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run56_signoff.txt), releases 1.1 to 1.4 at their digests

The configuration freezes ports and pin order against release 1.4's final DEF, rebuilt by make (a3e3f9f5), because the derivative keeps release 1.4's interface and the order of its pins along each edge in a new outline. Its faults are the lane-reset property fault and release 1.4's three spare faults on the derivative's DEF. The rows of ``iqi-4stage`` in ``runs/signoff.csv`` come from run 48, the working build of the same DEF, and run 53's ``record`` held all 22 figures within 2%.

==========================================  ===============  ===============
figure                                      1.4 (run 36)     3.0 (run 48/53)
==========================================  ===============  ===============
setup slack, worst mode and corner          +0.345 ns        +1.592 ns
hold slack                                  +0.087 ns        +0.090 ns
``core_clk`` insertion, skew (ss, OCV)      2.84, 0.420 ns   3.371, 0.587 ns
power, workload                             122.7 mW         137.7 mW
IR drop per rail                            0.045%           0.045%
die                                         4.834 mm2        5.782 mm2
cells in the sign-off count                 45,452           47,571
spare cells                                 767              806
==========================================  ===============  ===============

Hand-off: ``make four-handoff`` into ``build/four_stage/antenna/handoff`` (integration notes, Release 3.0), the views within 0.005 ns of flat timing for every data port group.


Release 2.0
-----------

Release 2.0 of Carvel-IQI is the block ``iqi`` first built from commit 5760f66, the 92.16 MHz grade of release 1.4, and delivered again as laid out with the mend at a4cb5c1 (Mend of releases 2.0 and 3.0); the figures below are the first layout's. Later commits add the grade's steps to the tools' table (7eeb71e), the documents of the release, and a stricter view reading at bc5b127, which fails on a shift view that states no test clock period (the grade's reading repeated unchanged); none changes what the build reads. It is a new layout of release 1.4's function with ``core_clk`` and the lane clocks at 10.85 ns, in release 1.4's outline, die and pins. Its sign-off configuration is ``signoff/iqi_92m.toml`` (name ``iqi-92m``), which includes the grade's locked limits, and its flow settings are ``grade_92m/settings.tcl``, read after the flow's own.

Changes from 1.4
~~~~~~~~~~~~~~~~

- ``core_clk`` and ``lane_clk0`` to ``lane_clk3`` at 10.85 ns in place of 13.02 ns. ``reg_clk``, the test clock, every port budget and the delays of the release strobe and the test ports (6.51 ns) are the same in ns.
- Registers, ID (``0x49510183``), latencies in cycles and the register port are release 1.4's. The RTL is release 1.4's patched copy, without a change of its own, and release 1.4's bench judges it at 10.85 ns.
- Every layer is new. Outline, ports, pin shapes, pin order and supply pins equal release 1.4's (sign-off ``frozen``, the pin table), and the abstract equals release 1.4's in outline, pins and obstructions.
- The grade has spares of its own, 741 in 57 clusters, placed by release 1.3's planner and ECO step on the grade's layout. No spare is used.
- The hand-off states the clock periods in every view and clock report and gives the constraints as the timer wrote them.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict line
   * - run 42: ``make signoff-92m`` in a clean clone at 5760f66, with an empty build folder
     - ``SIGNOFF PASS iqi-92m: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run42_signoff.txt), in 75 minutes with the rebuild of releases 1.1 to 1.4 and the grade, with every own check, the view reading, the abstract comparison and the property check passing
   * - ``signoff run signoff/iqi_92m.toml --release`` on the build of run 42
     - ``SIGNOFF PASS iqi-92m: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run43_release.txt), in 45 minutes
   * - run 44: ``make signoff`` in a clean clone at c0f6c57, release 1.4 after the grade's last flow change
     - ``SIGNOFF PASS iqi-1.4: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run44_signoff.txt), releases 1.1 to 1.4 at their digests, in 71 minutes

The configuration freezes ports, pins, pin order and outline against release 1.4's final DEF, rebuilt by make (a3e3f9f5), because release 2.0 must drop into release 1.4's slot; every cell, route and layer may change. Its faults are the lane-reset property fault and release 1.4's three spare faults on the grade's DEF. The rows of ``iqi-92m`` in ``runs/signoff.csv`` come from run 41, the working build of the same DEF.

The figures against release 1.4's:

==========================================  ===============  ===============
figure                                      1.4 (run 36)     2.0 (run 42)
==========================================  ===============  ===============
core and lane clock period                  13.02 ns         10.85 ns
setup slack, worst (shift)                  +0.345 ns        +0.783 ns
setup slack, func at ss_100C_1v60           +1.617 ns        +0.942 ns
hold slack, worst                           +0.087 ns        +0.058 ns
power, sustained workload                   122.7 mW         150.5 mW
static IR drop per rail                     0.045%           0.054%
wire length                                 2,874,920 um     2,930,900 um
sign-off cell count                         45,452           47,618
core_clk insertion and skew, ss             2.84, 0.420 ns   3.134, 0.540 ns
utilization at sizing                       45.0%            45.3%
spares                                      767 (2 used)     741 (none used)
==========================================  ===============  ===============

Release 2.0's own checks on its layout, with the sign-off parasitics, all pass: floorplan (45.3% at sizing in release 1.4's core, every pin shape equal to the table), Gray buses (2.05 ns and 0.584 ns at most against 6.5 and 1.0 ns), clock trees (``core_clk`` 3.134 and 0.540 ns against 3.5 and 0.6 ns, lane clocks at most 2.02 and 0.168 ns against 3.0 and 0.5 ns), scan shift through eight chains of 888 to 889 flops, the four-state reset of the RTL and the routed netlist, and the spare check (741 spares, 1.83% of 40,430 logic cells, 199.4 um). The abstract equals release 1.4's in outline, pins and obstructions (``make grade-lef``).

Hand-off
~~~~~~~~

``make grade-handoff`` builds the package in ``build/grade_92m/spares/handoff``: GDS, abstract, routed netlist, parasitics of three corners, late and early views of func at three corners and shift at two, the resolved constraints of both modes, the slow-corner clock reports and the spare list. Every view and clock report states the periods of its mode (10.85 ns for ``core_clk`` and the lane clocks). The integration notes (Release 2.0) give what the chip changes.

Release 1.4's hand-off built at c0f6c57 equals the one built at d2578e7 file by file, apart from dates in the GDS and parasitics and the one line of clock periods that each view and clock report now carries (runs/excerpts/run44_handoff_compare.txt).

Release 1.4
-----------

Release 1.4 of Carvel-IQI is the block ``iqi`` built from commit a803b56. It was not laid out again with the mend and carries both faults (design review MS1, MS2). Later commits renew the record rows (8b7e06a), change documents, and at 1d667e9 mend three things found in the review of the change: the query ranks clusters by their centres and states the reach left without each, the floorplan case moves pins with one step, and the spare check's summary says that its count of complete clusters is as placed. None of them changes the layout. The sign-off run calls only the spare check among them, in three faults, and that changed only in its summary line. The sign-off run was not repeated after the mend, and ``make revision-query``, ``make floorplan-spare-case``, ``make spare-cases`` and the spare check on the 1.4 layout were run after the mend. It is release 1.3 (commit 9544cf5) with the ID register's revision field set, made by the block's first metal-only change: two spares of cluster c07 connected in metal and via layers alone. The chip keeps the block's outline, pins, abstract and base layers, and makes the eight masks from mcon to met4 again.

Changes from 1.3
~~~~~~~~~~~~~~~~

- ID bits 7:4 are a revision field. It reads 8 on release 1.4, so ID reads ``0x49510183`` where releases 1.0 to 1.3 read ``0x49510103`` (the interface document, Register map). Nothing else changes at the ports. This closes CR9 of the design review.
- ``spare_c07_o21ai_0_0`` and ``spare_c07_inv_1_0`` add the ID select to read data bit 7 in the register block's read multiplexer. Their inputs are taken off the cluster's tie net and connected to ``net1967``, ``_00963_`` and ``net4180``, and ``load_slew3126`` takes its input from the new inverter (specification, Metal-only change of release 1.4).
- Every cell of release 1.3, filler included, keeps its master, place and orientation. 307 nets are routed again, within the bound of 400, and the abstract is unchanged (runs/17).
- The hand-off gains ``iqi_masks.tsv``, the masks to make (mcon, met1, via, met2, via2, met3, via3 and met4), and ``iqi_spares_far.tsv``. ``iqi_spares.tsv`` marks the two used spares.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict line
   * - run 36: ``make signoff`` in a clean clone at a803b56, with an empty build folder
     - ``SIGNOFF PASS iqi-1.4: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run36_signoff.txt), in 73 minutes with the rebuild of releases 1.1, 1.2 and 1.3 and the change, with every own check, the mask list and the property check passing
   * - ``signoff run signoff/iqi_1_4.toml --release`` on the build of run 36
     - ``SIGNOFF PASS iqi-1.4: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run36_release.txt), in 49 minutes

The sign-off configuration of release 1.4 is ``signoff/iqi_1_4.toml`` (name ``iqi-1.4``). It includes the same locked limits. Its design and ``files.synth`` come from the 1.4 patched copy, so ``rtl`` and ``equiv`` compare the final netlist with the changed RTL. Its ``[frozen]`` table is against release 1.3's final DEF, keeping ports, pins, pin order, outline, placement, clock tree and base layers, with met5 and via4 untouched and no exception. ``logic`` is left out because the function changes. It has five faults: release 1.1's status logic for the property check, the change's connection taken out of the final DEF for the gate-level bench, and a removed cluster, a floating spare input and a connected spare missing from the change's list for the spare check. Its record rows were copied from release 1.3's, so that the record check held release 1.4's figures to release 1.3's. Release 1.3 stays buildable on its own configuration: run 33, ``make signoff-release-1.3`` in a clean clone at 0b2204e, and run 37, the same at a803b56, gave ``SIGNOFF PASS iqi-spares: 32 passed; not applicable: rebuilt, levels`` with every own check and the property check passing and the same DEF as run 30 (runs/excerpts/run33_signoff.txt, run37_signoff.txt). Releases 1.2 and 1.1 were not signed off again on their own configurations for release 1.4; runs 35 to 37 rebuilt their layouts and matched the signed-off DEFs by their digests.

=================  ========  ========
frozen figure      goal      run 36
=================  ========  ========
cells_added        0         0
cells_removed      0         0
cells_resized      0         0
cells_moved        0         0
nets_rerouted      400       307
=================  ========  ========

The bound of ``nets_rerouted`` was first 30, and was raised to 400 after the trials of the change rerouted 307 nets (runs/17, design review CR11).

Against release 1.3 the figures moved as follows.

==========================================  ===============  ===============
figure                                      1.3 (run 30)     1.4 (run 36)
==========================================  ===============  ===============
setup slack (shift, reset bound)            +0.346 ns        +0.345 ns
setup slack, func                           +1.616 ns        +1.617 ns
hold slack (func, ff_n40C_1v95)             +0.087 ns        +0.087 ns
read path to ``read_data[7]``, setup, ss    +3.512 ns        +2.417 ns
read path to ``read_data[7]``, hold         +0.355 ns        +0.355 ns
power, sustained workload                   122.7 mW         122.7 mW
wire length                                 2,874,330 um     2,874,920 um
sign-off cell count                         45,452           45,452
core_clk insertion and skew, ss             2.84, 0.420 ns   2.84, 0.420 ns
==========================================  ===============  ===============

The project's own checks on the layout of run 36:

====================  ======  =====================================================================================
check                 result  figures
====================  ======  =====================================================================================
``check-floorplan``   pass    utilization 45.0% at sizing, 47.3% routed, outline 1.2500, scan chains, 118 spare flops off them
``check-gray``        pass    bit delay at most 2.01 ns against 6.5 ns, skew at most 0.56 ns against 1.0 ns, at ss
``check-clock-tree``  pass    core_clk 2.84 ns and 0.420 ns, lane clocks at most 1.77 ns and 0.168 ns, at ss with OCV
``check-scan``        pass    8 chains of 886 to 896 flip-flops, no mismatch
``check-reset-x``     pass    no unknown control output after reset, patched RTL and routed netlist
``check-spares``      pass    767 placed, 2 used as listed, 765 left; reach 198.8 um as placed, 268.4 um for the clusters left complete (633 logic cells beyond 200 um, listed)
``check-masks``       pass    8 masks differ, mcon to met4, all on the specification's list
``make proof``        pass    k-induction of 16 steps on the patched copy
====================  ======  =====================================================================================

Hand-off
~~~~~~~~

``make revision-handoff`` builds the release 1.4 package into ``build/eco/id_revision/handoff``, with the same files as release 1.3's and the mask list. A chip team that holds release 1.3 keeps its LEF and pin plan, which are the same files, and takes a new GDS, netlist, SPEF, timing views, the spare list and the mask list. ``make revision-handoff-read`` read every view pair in an empty top beside flat timing with the sign-off parasitics: every data port group agreed within 0.004 ns in setup and hold at all five sets, and the resets are again beyond what a view can hold, as listed in the integration notes (runs/excerpts/run36_handoff_read.txt).

==============================================  ==================================================================================
file                                            contents
==============================================  ==================================================================================
``iqi_masks.tsv``                               every GDS layer that differs from release 1.3's GDS, with its shapes, area and extent; generated by ``scripts/check_masks.py``
``iqi_spares.tsv``                              as in release 1.3, with a ``use`` column that names the nets of each used spare's pins
``iqi_spares_far.tsv``                          logic cells beyond 200 um of every cluster left complete, with the distance; generated by ``scripts/check_spares.py``
==============================================  ==================================================================================

Open and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- With c07 used, 633 logic cells near the read multiplexer lie up to 268.4 um from a complete cluster. c07 still holds eleven unused spares.
- The estimate of nets rerouted was missed by a factor of ten before it was raised (CR11).
- The new inverter drives about 130 um back to ``load_slew3126``, and the read path lost 1.1 ns of setup slack, leaving 2.4 ns.
- No spare flip-flop has been used, so a change that routes a spare's clock from a tree leaf is still untried.
- The weaknesses of release 1.3 below stand, except that the metal-only flow has now been used once.

Release 1.3
-----------

Release 1.3 of Carvel-IQI is the block ``iqi`` built from commit 9544cf5. It is release 1.2 (commit fd7e690) with 59 clusters of spare cells added to its routed layout by an ECO, for later changes in metal and via layers alone. It changes no function, and the chip keeps the block's outline, pins and abstract. From release 1.3 on, the block's base layers are the ones the chip tapes out with.

Changes from 1.2
~~~~~~~~~~~~~~~~

- 767 spares in 59 clusters (two ``inv_1``, two ``nand2_1``, two ``nor2_1``, one each of ``a21oi_1``, ``o21ai_0``, ``mux2_2``, ``xor2_1``, ``buf_2``, ``sdfxtp_1`` and ``sdfrtp_1``), each cluster with its own ``conb_1``. Every spare input is tied to the cluster's LO, every output is open, the flip-flops' clocks are tied and the one with reset is held in reset. The spares are off the scan chains and carry ``dont_touch``. The plan is in the specification, sections Spare cells of release 1.3 and ECO of release 1.3.
- The spares are 2.07% of the 37,084 logic cells. Every logic cell has a complete cluster within 198.8 um, each lane tile and the register port's region hold clusters of their own, and none lies over an SRAM, in a macro halo or across the capture channel (the project's spare check).
- The layout is release 1.2's final layout, rebuilt by make and checked against the signed-off DEF by its digest, with 826 cells added (767 spares, 59 tie cells), none moved, removed or resized, and 66 nets routed again, the 59 tie nets among them. The abstract is unchanged (runs/16).
- The hand-off gains ``iqi_spares.tsv``, the list of spares and tie cells.

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict line
   * - run 30: ``make signoff`` in a clean clone at 9544cf5, with an empty build folder
     - ``SIGNOFF PASS iqi-spares: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run30_signoff.txt), in 58 minutes with the rebuild of releases 1.1 and 1.2 and the spares, with every own check and the property check passing
   * - ``signoff run signoff/iqi_spares.toml --release`` on the build of run 30
     - ``SIGNOFF PASS iqi-spares: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run30_release.txt), in 36 minutes

The sign-off configuration of release 1.3 is ``signoff/iqi_spares.toml`` (name ``iqi-spares``). It includes the same locked limits, and adds a ``[frozen]`` table against release 1.2's final DEF (ports, pins, pin order, outline, placement, clock tree and logic kept, met5 and via4 untouched, the 118 spare flip-flops excepted because the check counts each new flip-flop as an added register and clock sink), the goals set before the first ECO run, and three faults: release 1.1's status logic for the property check, and a removed cluster and a floating spare input for the spare check. Its record rows started as copies of release 1.2's, so that the record check held release 1.3's figures to release 1.2's. Releases 1.2 and 1.1 stay buildable on their own configurations, by ``make signoff-release-1.2`` and ``make signoff-release-1.1``. Run 32, ``make signoff-release-1.2`` in a clean clone at 2c75ea1, gave ``SIGNOFF PASS iqi-eco: 32 passed; not applicable: rebuilt, levels`` with every own check and the property check passing (runs/excerpts/run32_signoff.txt). ``make signoff-release-1.1`` was not run for release 1.3; runs 29, 30 and 32 rebuilt its layout and matched the signed-off DEF by its digest.

=================  ========  ========
frozen figure      goal      run 30
=================  ========  ========
cells_added        990       826
cells_removed      0         0
cells_resized      none      0
cells_moved        0         0
nets_rerouted      450       66
=================  ========  ========

Against release 1.2 the figures moved as follows. Cell counts: logic cells are the cells that synthesis and scan put in, routed cells every cell of the final layout other than fill and taps, and the sign-off count adds the spares.

=====================================  ===============  ===============
figure                                 1.2 (run 25)     1.3 (run 30)
=====================================  ===============  ===============
setup slack (shift, reset bound)       +0.346 ns        +0.346 ns
setup slack, func                      +1.616 ns        +1.616 ns
hold slack (func, ff_n40C_1v95)        +0.087 ns        +0.087 ns
power, sustained workload              122.7 mW         122.7 mW
routed cells without spares            44,626           44,626
spare and tie cells                    none             826
sign-off cell count                    44,626           45,452
cell area                              465,237 um2      472,250 um2
core_clk insertion and skew, ss        2.84, 0.419 ns   2.84, 0.420 ns
=====================================  ===============  ===============

The project's own checks on the layout of run 30:

====================  ======  =====================================================================================
check                 result  figures
====================  ======  =====================================================================================
``check-floorplan``   pass    utilization 45.0% at sizing, 47.3% routed, outline 1.2500, pins, macros, keep-outs, scan chains, 118 spare flops off them
``check-gray``        pass    bit delay at most 2.01 ns against 6.5 ns, skew at most 0.56 ns against 1.0 ns, at ss
``check-clock-tree``  pass    core_clk 2.84 ns and 0.420 ns, lane clocks at most 1.77 ns and 0.168 ns, at ss with OCV
``check-scan``        pass    8 chains of 886 to 896 flip-flops, no mismatch
``check-reset-x``     pass    no unknown control output after reset, patched RTL and routed netlist
``check-spares``      pass    767 spares in 59 clusters, 2.07% of the logic cells, reach 198.8 um, every required region, 2,596 inputs tied
``make proof``        pass    k-induction of 16 steps on the patched copy, 5 covers reached
====================  ======  =====================================================================================

Hand-off
~~~~~~~~

``make spare-handoff`` builds the release 1.3 package into ``build/eco/spare_cells/handoff``, with the same files as release 1.2's (below) and ``iqi_spares.tsv``. A chip team that holds release 1.2 keeps its LEF and pin plan, which are the same files, and takes a new GDS, netlist, SPEF, timing views and the spare list. ``make spare-handoff-read`` read every view pair in an empty top beside flat timing with the sign-off parasitics of run 30: every data port group agreed within 0.004 ns in setup and hold at all five sets, and the resets are again beyond what a view can hold, as listed in the integration notes (runs/excerpts/run30_handoff_read.txt).

==============================================  ==================================================================================
file                                            contents
==============================================  ==================================================================================
``iqi_spares.tsv``                              every spare and tie cell: instance, cell, centre in um, cluster, region, clock domain; generated by ``scripts/check_spares.py`` from the final layout
==============================================  ==================================================================================

Open and known weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~

- Open: the ID register reads ``0x49510103`` on releases 1.1, 1.2 and 1.3, so software can't tell them apart, although release 1.2 changed the STATUS timing and the lane-reset status (design review CR9). It is planned as the first metal-only change, on the spares.
- The largest distance from a logic cell to a cluster, 198.8 um, leaves 1.2 um against the bound, and two clusters spread over up to 71 um where dense logic left no compact room under free met1.
- A change that uses a spare flip-flop must route its clock from a leaf of its domain's tree, a new sink there, and the spare without reset holds an unknown value in simulation until then.
- No metal-only change has been made on the spares yet, so that flow is untried.
- The weaknesses of release 1.2 below stand.

Release 1.2
-----------

Release 1.2 of Carvel-IQI is the block ``iqi`` built from commit fd7e690. Later commits change documents, and at 5034747 the ECO's make rules, which had run the frozen flow's stages in the ECO's folder once more without touching the judged layout (runs/15); run 26, ``make signoff`` at that commit in a clean clone, gave SIGNOFF PASS with the same 32 checks and the same ECO DEF, with every own check and the property check passing (runs/excerpts/run26_signoff.txt). It is release 1.1 (commit 43b83af) with one functional change, the lane-reset status change, made as an ECO on release 1.1's final layout. The chip keeps the block's outline, pins and abstract.

Changes from 1.1
~~~~~~~~~~~~~~~~

- A reset of a lane while the link is RUNNING could be reported as UNDERFLOW in place of LOST. The property check of the link control shows it on release 1.1: the lane reset clears the write pointer and the ``aligned`` level at once, metastability lets the core see the pointer equal to the read pointer one cycle before ``aligned`` falls, and the link stops for an underflow (runs/14). Release 1.2 records the cause one core cycle after the stop and adds every lane seen lost in that cycle. The same check proves by induction that a lane reset while RUNNING then always records LOST alone, and that every word read up to the stop is a good one.
- The STATUS event bits LOST, OVERFLOW and UNDERFLOW appear one core cycle later than in release 1.1: from core edge E + 2, where E is the edge at which the link leaves RUNNING. Reads, ``sample_valid`` and the sample path are unchanged.
- The RTL of release 1.2 is the frozen ``rtl/`` of release 1.1 with ``eco/lane_reset_status/rtl.patch``, applied to a copy at build time. The testbench's checks after a lane reset now also require that no UNDERFLOW bit is set (``tb.patch``).
- The layout is release 1.1's final layout, rebuilt by the frozen flow and checked against the signed-off DEF by its digest, with 48 cells added (12 registers, 23 gates, 13 buffers), none moved, removed or resized, and 96 nets routed again. The abstract is unchanged (runs/15).

Sign-off
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - run
     - verdict line
   * - run 25: ``make signoff`` in a clean clone at fd7e690, with an empty build folder
     - ``SIGNOFF PASS iqi-eco: 32 passed; not applicable: rebuilt, levels`` (runs/excerpts/run25_signoff.txt), in 52 minutes with the rebuild of release 1.1 and the ECO, with every own check and the property check passing
   * - ``signoff run signoff/iqi_eco.toml --release`` on the build of run 25
     - ``SIGNOFF PASS iqi-eco: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run25_release.txt), in 34 minutes

The sign-off configuration of release 1.2 is ``signoff/iqi_eco.toml`` (name ``iqi-eco``). It includes the same locked limits as release 1.1's, and adds a ``[frozen]`` table against release 1.1's final DEF (ports, pins, pin order, outline, placement and clock tree kept, met5 and via4 untouched, the 12 new registers excepted as new clock-tree sinks), the ECO's goals and a fault that takes the fix back out and must fail the property check. Release 1.1 stays buildable and is signed off by ``make signoff-release-1.1`` on ``signoff/iqi.toml``.

=================  ========  ========
frozen figure      goal      run 25
=================  ========  ========
cells_added        150       48
cells_removed      100       0
cells_resized      none      0
cells_moved        0         0
nets_rerouted      350       96
=================  ========  ========

The design's figures are those of release 1.1 except these:

=====================================  ===============  ===============
figure                                 1.1 (run 22)     1.2 (run 25)
=====================================  ===============  ===============
setup slack (shift, reset bound)       +0.346 ns        +0.346 ns
setup slack, func                      +1.638 ns        +1.616 ns
hold slack (func, ff_n40C_1v95)        +0.086 ns        +0.087 ns
synthesized cells                      36,748           36,553 (the patched copy)
routed cells                           44,578           44,626
scan chains                            886 to 887       886 to 896
branch coverage                        97.6%            97.7%
=====================================  ===============  ===============

The project's own checks on the layout of run 25:

====================  ======  =====================================================================================
check                 result  figures
====================  ======  =====================================================================================
``check-floorplan``   pass    utilization 45.0% at sizing, 47.2% routed, outline 1.2500, pins, macros, keep-outs, scan chains
``check-gray``        pass    bit delay at most 2.01 ns against 6.5 ns, skew at most 0.56 ns against 1.0 ns, at ss
``check-clock-tree``  pass    core_clk 2.84 ns and 0.419 ns, lane clocks at most 1.77 ns and 0.168 ns, at ss with OCV
``check-scan``        pass    8 chains of 886 to 896 flip-flops, no mismatch
``check-reset-x``     pass    no unknown control output after reset, patched RTL and routed netlist
``make proof``        pass    k-induction of 16 steps on the patched copy, 5 covers reached
====================  ======  =====================================================================================

Hand-off
~~~~~~~~

``make eco-handoff`` builds the release 1.2 package into ``build/eco/lane_reset_status/handoff`` (release 1.1's ``make handoff`` still builds 1.1's into ``build/iqi/handoff``). A chip team that holds release 1.1 keeps its LEF and pin plan, which are the same files, and takes a new GDS, netlist, SPEF and timing views.

==============================================  ==================================================================================
file                                            contents
==============================================  ==================================================================================
``iqi.gds``                                     layout with the SRAM cells merged
``iqi.lef``                                     abstract, the same as release 1.1's
``iqi_func_CORNER_late.lib``, ``_early.lib``    timing views of func at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, for ``read_liberty -max`` and ``-min``
``iqi_shift_CORNER_late.lib``, ``_early.lib``   timing views of shift at ss_100C_1v60 and ff_n40C_1v95
``iqi.v``                                       netlist of the final layout
``iqi_CORNER.spef``                             extraction of the final layout, the same as the sign-off extraction
``iqi_func.sdc``, ``iqi_shift.sdc``             constraints of both modes, as used at sign-off, unchanged
``clocks_func_ss_100C_1v60.rpt``                slow-corner clock report of func: core_clk, lane_clk0 to lane_clk3, reg_clk
``clocks_shift_ss_100C_1v60.rpt``               slow-corner clock report of shift: test_clk
==============================================  ==================================================================================

``make eco-handoff-read`` read every view pair in an empty top beside flat timing with the sign-off parasitics of run 25. Every data port group agreed within 0.004 ns in setup and hold at all five sets, as in release 1.1, and the resets' bound is again given in the integration notes.

Known weaknesses
~~~~~~~~~~~~~~~~

- The views can't hold the resets' bound of 6.5 ns from the pin to the reset synchronizers. They carry a setup arc against the reset's clock instead, kinder than the bound by up to 15 ns in func and 47 ns in shift. The integration notes give the block's own delay from each reset pin, which the chip must keep within the bound.
- Three mutants survive the testbench, the same as in release 1.1 and reasoned in runs/13. The one mutant drawn in the new status logic was caught.
- The property check has two real lanes, lane clocks at the core's frequency with one fixed phase placement, and one lane reset per run (runs/14 lists what it leaves out). In an early version of its clock model a lane phase that moved by half a cycle while running made the link underflow with a strobe at the lower edge of the release window. That is outside the interface, which requires a fixed phase, but the window's lower edge has no margin against phase wander.
- A core reset alone applied while the clock is stopped in test mode let the register side take a request on a stale view of the core and the core carry a history read out twice, in simulation, outside the interface's reset minimum (runs/13).
- Hold in test capture, for which the read-pointer delay cells are sized, is timed only by the flow.
- The SRAM timing and power figures rest on the macros' typical-only views and are estimates.
- The views have been read in an empty top in the router and in OpenROAD, not at a chip level.
