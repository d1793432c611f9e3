Design review
=============

The plan of Carvel-IQI was reviewed before design work by reviewers who had no part in it and worked concrete cases by hand. A second review of the plan followed later. Each finding below held for the plan. The table gives the failing case, its severity, the fix now in the specification or the interface document, and the testbench run (``+test=NAME``) or flow run that covers it. The status column says what that run showed on the current design.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR1
     - The strobe window ran up to the earliest lane filling its buffer. A strobe at a + 13 lets the earliest lane reach 16 words while it still sees read pointer 0, so a word is lost and the lanes slip.
     - serious
     - Window derived with both pointer crossings, T0 + max(s) + 5 to T0 + min(s) + 14, nominal strobe at T0 + 11. A strobe outside sets STROBE_REFUSED or OVERFLOW (specification, Release window).
     - ``window``: strobe swept over both edges at skew 0 and 4, lane phases near 0 and near one cycle.
     - passes: 72 strobe positions, edges as derived
   * - DR2
     - A lane reset alone leaves the other lanes aligned and writing at their old pointers, so after the next start the release reads mismatched entries (spread up to 15).
     - serious
     - The link re-arms as a whole: run level to every lane, lane clears and acknowledges, the core ignores a lane's Gray buses until its acknowledge, marker search only after run rises.
     - ``restart``: each lane reset alone and a core reset alone in mid-traffic, restarts at times not a multiple of 16 words. Gray one-step assertions in the RTL.
     - passes: 27 restarts, spread 0
   * - DR3
     - A toggle handshake repeats the last write after a core reset alone, and acknowledges with stale data after a register reset alone.
     - serious
     - Four-phase level handshake with busy and ready levels, held data without reset, no acknowledge while either side is in reset or leaving it.
     - ``resets``: each reset alone at its minimum length in each cycle of a transfer, odd and even request counts, a request in the first cycle after each reset.
     - passes, after a fix: acknowledge held back once the core reset is seen
   * - DR4
     - History SRAMs start unknown, so the FIR, IIR, CIC and accumulator loops carry X forever.
     - serious
     - Clearing pass of every history after a core reset and at each noise start, loop state reset.
     - ``workload`` and ``resets`` with unknown SRAM contents; four-state run after reset (``reset_x``).
     - passes, also four-state on RTL and routed netlist
   * - DR5
     - SRAM pin faces: port-0 data on the south face, port-1 read data on the north face, so a column's logic cannot sit in one channel.
     - serious
     - Upper row MX, lower row R0, read ports facing the channel, access bus in two registered branches.
     - Floorplan check of orientations; global-route congestion in each gap and in the capture channel; SRAM pin paths at ss.
     - passes: orientations checked, 0 overflow after the lane fence fix
   * - DR6
     - The sizing rule chose two stages, whose bands did not fit the three-stage floorplan.
     - serious
     - The larger relative difference of cells and SRAMs decides; the floorplan is derived for the count chosen.
     - First synthesis and placement at the planned count, counts in runs/.
     - three stages chosen (runs/ record 1)
   * - DR7
     - The marker could be read out as the first sample, or the latency counted from another read.
     - minor
     - The marker is not stored; entry 0 holds the word after it, and its read starts the latency count.
     - Every run that passes samples checks the first valid pair against the model.
     - passes
   * - DR8
     - The pair-sum register delays sample 1's increment by a cycle against sample 0's.
     - minor
     - Sample 0's increment is delayed by the same register.
     - ``noise``: ramping noise input, phases compared with the model.
     - passes
   * - DR9
     - Register access to a gated stage's SRAMs could wait for the stage's active window.
     - minor
     - Port 0 on the ungated core clock.
     - ``registers``: coefficient readback while the stage is idle, acknowledge within 32 register cycles.
     - passes: within 32 register cycles
   * - DR10
     - Capture stages with reset would show reset values to the capture memory.
     - minor
     - The capture stages have no reset.
     - Every run compares ``capture_out`` with ``capture_in`` two cycles earlier, through core reset pulses in ``resets``.
     - passes
   * - DR11
     - The core clock's farthest sinks are about 3,200 um away, so a stock tree may exceed 3.5 ns of insertion delay.
     - minor
     - Clock pin below the central gap, budget of 1.5 + 1.5 + 0.4 ns, met4 spine if the first tree misses.
     - ``clock_tree`` script at ss after the first tree.
     - passes: 2.84 ns of insertion and 0.418 ns of skew with OCV at ss on the routed design (run 17)
   * - DR12
     - A Gray pointer reset is a multi-bit step seen by the far synchronizer.
     - minor
     - Pointers are cleared by forward Gray steps, and the far side ignores the bus while the lane is stopped.
     - Gray one-step assertions during ``restart`` with lane resets at many pointer values.
     - passes
   * - DR13
     - Only the slowest stage had Gaussian input, so each added stage also lowered the top of the noise band.
     - serious
     - Every stage takes its own Gaussian sample per FIR input and adds the slower stage's output ahead of its CIC.
     - ``noise``: ratio 2, unit-impulse FIRs, output bit-exact with the model, band check on the increments.
     - passes: every stage adds noise, no null
   * - DR14
     - A latency change to 10 cycles would pass the limit of 12 while the DAC side is matched to 9.
     - minor
     - The exact latency of 9 cycles is checked in every run.
     - Every run that passes samples prints and checks ``eb_to_output_cycles`` = 9.
     - passes: 9 in every run
   * - DR15
     - A lane clock a few ppm off drains the buffer, which the plan could not absorb.
     - minor
     - Lane and core clocks share one frequency; underflow and overflow set status bits and re-arm.
     - ``underflow``: slightly slow lane clock sets UNDERFLOW; ``workload`` sees no status bit at equal frequency.
     - passes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SR1
     - A link restart without a reset: the plan said neither whether a marker in traffic re-aligns nor how long the re-arm takes, and both readings fail.
     - serious
     - RESTART control word re-arms the link; the marker follows at least 128 words after it or after any reset (specification, Re-arm time).
     - ``restart``: every restart by RESTART words, without reset.
     - passes
   * - SR2
     - An asynchronous core reset can disturb the tables and coefficients, which the plan never reloads.
     - serious
     - A core reset leaves TABLE and COEFFICIENT undefined and clears NOISE_ENABLE; they are reloaded before noise is enabled.
     - ``resets``: the model treats them as unknown after a core reset, and the bench reloads them.
     - passes
   * - SR3
     - A register reset during a write can present the core with a cleared or mixed address and data.
     - serious
     - Address, write flag, write data and read data in flip-flops without reset, changed only when the other side is idle.
     - ``resets``: register reset in each cycle of a write in flight, write complete or absent.
     - passes
   * - SR4
     - A CIC ratio change while noise runs leaves a permanent frequency error.
     - serious
     - STAGE_K writes are ignored while NOISE_ENABLE is set; disabling clears every stage state.
     - ``ratio``.
     - passes
   * - SR5
     - Read pointers cleared before the lanes stop can show a false overflow at a healthy lane.
     - minor
     - Read pointers cleared only after the lane's acknowledge, by forward steps; run rises only after the cleared value has passed the lane's synchronizer; status recorded only while RUNNING.
     - ``restart`` with lane resets: no OVERFLOW bit; Gray assertions.
     - passes

Closure findings
----------------

Faults found while closing the layout and the hand-off, and after releases 1.1 to 1.3, once the plan was fixed. Each is shown by a failing check, reading or proof, named in the last columns.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - CR1
     - The sign-off ``rtl`` check found 62 rotator registers without a partner in the netlist (``partial_low`` bits 8 to 14 and product bits 8 to 31 of I times c, both samples), and 32 bits of ``rotated`` followed from them. The products were registers in unpacked arrays. Their cones, simulated against the RTL's arithmetic, showed no difference.
     - minor
     - Each product has its own generate scope (commit 7a72bbb), after which the check pairs every register. The change came after the freeze and leaves the function as it was.
     - Sign-off ``rtl`` check, failing on run 12, passing from run 13 on; bench, coverage, mutants and the equivalence proof unchanged.
     - passes: 7 of 7 items
   * - CR2
     - The project's clock-tree and Gray-bus checks measured without the constraints' 5% derates. With them, the read-pointer Gray buses had 0.73 to 1.02 ns of skew on run 12, against 1.0 ns, from uneven hold padding on heavily loaded pointer nets.
     - serious
     - Both checks keep the derates, with a common-path credit per pair of bits (commit a861030). Each read-pointer flop stands beside its synchronizer, other loads behind a buffer, and one equal delay cell on every bit (commit 842413f).
     - ``check-gray`` and ``check-clock-tree`` at ss with the derates, seen to fail on bad inputs (runs/09); runs 13 to 21.
     - passes: read-pointer skew 0.37 to 0.39 ns
   * - CR3
     - With the derates, the core tree's skew was 0.719 ns on run 13, against 0.6 ns. The tree builder's estimate was 25 to 30% light on long mid-level nets.
     - serious
     - Non-default rules on every level of every tree, slew aim 0.18 ns for the core tree and 0.16 ns for the lane and register trees (commits 521de3a and 6b541d5).
     - ``check-clock-tree`` on the sign-off parasitics (runs/10), runs 16 to 21.
     - passes: 0.418 ns on run 16
   * - CR4
     - Release 1.0's timing views were kinder than flat timing with the sign-off parasitics: by up to 0.28 ns in setup at the core-clock outputs and 0.15 ns in hold at ``release_strobe`` and ``capture_in``. The flow's extractor read the clock trees 12 to 17% off the sign-off extraction, with the platform's estimate via resistances, and the model writer leaves the derates out of clock-to-output arcs.
     - serious
     - Parasitics extracted as sign-off extracts them, in OpenROAD with the kit's via resistances, for the flow, the ECO stage, the clock reports and the views; a late and an early view for each mode and corner, clock-to-output arcs times the constraints' derates (commit 3cc771f).
     - ``make handoff-read``: every port group in an empty top beside flat timing with the sign-off parasitics, func at three corners and shift at two (runs/12).
     - passes for every data port group: within 0.004 ns; the resets' 6.5 ns bound can't be held by a view and is given in the integration notes
   * - CR5
     - A reset of lane 0 while the link is RUNNING clears the write pointer from 00110 to 00000 and the ``aligned`` level at once. At the next core edge bit 1 of the pointer and the ``aligned`` bit resolve late, so the pointer synchronizer shows 00010, equal to the read pointer, while ``aligned`` still reads high. Release 1.1 leaves RUNNING for an underflow and records UNDERFLOW[0] without LOST (the property check's trace, runs/14, step 53).
     - serious
     - The deskew unit records the cause one core cycle after the stop and adds every lane seen lost in that cycle (``eco/lane_reset_status``, release 1.2, applied as an ECO on release 1.1's layout). The STATUS event bits appear one core cycle later.
     - ``make proof`` (k-induction on the patched copy), ``make proof-released`` (fails on release 1.1), the sign-off fault that takes the fix out; the ECO configuration's sign-off and own checks (runs/15).
     - passes on release 1.2; fails on release 1.1 as expected
   * - CR6
     - In the first trial of the spare ECO (runs.rst, S1) the legalizer moved 13 spares, every one a tie cell or its neighbour. The tie cell's padding of one site each side lay on filler, which the legalizer counts as a placed cell.
     - minor
     - The ECO script takes out the filler under the tie cell's padding as well, and stops if legalization moves any cell (``eco/spare_cells/layout.tcl``).
     - The script's own count of moved cells; sign-off ``frozen`` placement and goal ``cells_moved``.
     - passes: 0 cells moved
   * - CR7
     - The first plan of release 1.3 (69 clusters) rerouted 812 nets in its ECO run (run 27), against the bound of 450 that the specification set before the run. Spares stood under routed met1, where 189 nets crossed them. The router rips up the neighbours of any spare whose pins or own met1 meet an existing wire, and its repair passes changed the wiring of 806 existing nets, 589 of them within 30 um of a spare.
     - serious
     - The planner never takes a place under routed met1, keeps each cluster within 40 um and removes clusters that others make unnecessary (59 clusters). The bound stands as set.
     - Sign-off goal ``nets_rerouted`` (runs/16).
     - passes: 66 nets rerouted on run 30
   * - CR8
     - The sign-off ``frozen`` check, keeping ``logic`` and ``clock_tree``, counts each spare flip-flop as an added register and clock sink, although its clock is tied: ``138 changes: spare_c00_sdfrtp_1_0 (added) ...`` on run 27. The spare gates and tie cells pass ``logic`` without an entry.
     - minor
     - The spare flip-flops are listed under ``except`` with that reason (``signoff/iqi_spares.toml``).
     - Sign-off ``frozen`` (runs/16).
     - passes with the 118 spare flip-flops excepted
   * - CR9
     - Release 1.2 changed what software sees (the STATUS event bits one core cycle later, LOST and never UNDERFLOW after a lane reset while RUNNING), but the ID register still reads ``0x49510103`` as in release 1.1. Reading ID on a 1.1 part and on a 1.2 part gives the same value, so software can't tell them apart.
     - serious
     - ID bits 7:4 are a revision field, 0 on releases 1.0 to 1.3 and 8 on release 1.4 (ID ``0x49510183``), set by the block's first metal-only change on the spares (``eco/id_revision``; interface, Register map).
     - ``resets``: ID read as a core reset ends and as a register reset alone ends, against the release's own value; ``registers`` and every reset check read ID through the model. At gate level through sign-off ``gatesim``, and the sign-off fault ``revision_unconnected`` takes the new connection out of the final DEF (runs/17).
     - closed: ID reads ``0x49510183`` at gate level in runs 34 and 36, and the fault fails as it must
   * - CR10
     - The release notes' table of 1.1 against 1.2 called the routed counts (44,578 and 44,626) placed cells, where the README gave 40,594 placed and 44,578 routed for release 1.1.
     - minor
     - Every document uses one meaning for each count: placed is the placement stage's count, routed every cell of the final layout other than fill and taps, logic the routed cells other than tie cells, antenna diodes, clock-tree cells, the layout's repair buffers and spares, and spares apart.
     - A search for placed and routed counts in the README, release notes, integration notes and specification of release 1.3.
     - mended
   * - CR11
     - The estimate of nets rerouted by the metal-only change, 30 for 4 touched nets and a few neighbours, was written into the configuration before the first trial of the script, and the trials rerouted 307 nets. Partial trials put 119 of them on the two taps of the ID select and 251 on the cut of the read data: the router reworks the neighbours of every new pin access and branch in the read multiplexer, whose met1 and met2 are among the densest of the block.
     - minor
     - The bound was raised to 400 after the trials, with the partial trials as its basis (specification, Metal-only change of release 1.4). The change was not altered to meet it. The change folder's procedure tells a later fix to count the dense regions that its connections enter.
     - Sign-off goal ``nets_rerouted`` (runs/17).
     - passes against the raised bound: 307 nets rerouted (runs 34 and 36); the first bound of 30 was missed
   * - CR12
     - The first form of the change took the ID select from ``_01141_``, the or2_1 that drives it to 7 loads, into a 2:1 mux of cluster c07. The 130 um branch raised the net's load from 0.030 to 0.058 pF, and its slew to 0.86 ns at ss_100C_1v60 against the limit of 0.75 ns.
     - serious
     - The select is built in c07 from the or2's inputs, ``net1967`` (buf_4) and ``_00963_`` (nand2_1, 0.012 pF), by the spare o21ai_0, which also takes the read data, and the spare inverter drives the route back.
     - Sign-off ``electrical`` (runs/17).
     - passes: no slew, load or fanout violation (runs 34 and 36)
   * - CR13
     - In a trial of the metal-only change, the detailed router cured an antenna violation by adding a diode (``ANTENNA_1073``), a base-layer change. The script's comparison of every cell with the start stopped the run.
     - serious
     - The router is told to cure antennas with metal jumpers alone (``tools/tools.mk``, option of a metal-only change), and the script still stops on any cell that differs from the start and on any antenna violation left.
     - The script's cell comparison; sign-off ``frozen`` base layers and the mask list (runs/17).
     - passes: no cell added, base layers unchanged, masks mcon to met4 (runs 34 and 36)
   * - CR14
     - The floorplan check, changed in release 1.3 to count spare flip-flops apart, was never tried with a spare on a scan chain. Tried on copies of release 1.3's database: a spare stitched into a chain failed it (7106 of 7105 chained), but a spare in place of a chain flop passed, because the chained count included spares and the swap left it unchanged.
     - serious
     - The check counts spares found on the chains apart, fails its spare row and names each such spare. Release 1.3's own database gives the same log as before.
     - ``make floorplan-spare-case``: both copies, built by query from release 1.3's database, must fail the spare row.
     - passes: both copies fail, release 1.3 passes

Speed-grade review
------------------

The work order for the 92.16 MHz grade (release 2.0) and its limits were reviewed before the grade's first layout run. The findings SG1 to SG5 held for the plan as first written, and their fixes are in the specification (section 92.16 MHz grade). GR1 to GR9 are faults and weaknesses found while closing the grade. Runs are those of runs/runs.rst and the record runs/18_release_2_0_grade.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SG1
     - The floorplan sized the core from the synthesized netlist at 45%, so a netlist grown by synthesis at 10.85 ns would widen the core and move every pin, and a core held at release 1.4's size fails the floorplan check's band of 45% +- 0.5% at sizing once synthesized cell area grows by more than about 6%.
     - serious
     - The grade takes release 1.4's core and die as settings (``core_size``), and synthesis must keep the netlist inside the band; the rest of the closure comes from repair in the layout. Synthesis at release 1.1's margin of 2.5 ns gave 45.53% (GR1), so the grade synthesizes with 2.0 ns.
     - Floorplan check on the grade (utilization at sizing, outline); sign-off ``frozen`` outline against release 1.4's DEF.
     - passes: 45.3% at sizing in release 1.4's core, outline unchanged (runs 41 and 42)
   * - SG2
     - The patched copies took release 1.1's design description, with 13.02 ns clocks and SDC, and the sign-off command adds the first clock's period to every bench run, so the grade's bench, gate-level, coverage, mutant and power runs would have run at 13.02 ns, and the power check would have failed against the SDC's period.
     - serious
     - The grade's design description (written by ``grade_92m/design.py``) gives core and lane clocks at 10.85 ns and the grade's SDC; ``[power]`` workload stays ``test=workload``.
     - The sign-off run's bench and power items at 10.85 ns, and the workload period quoted in the run record.
     - passes: every bench run at 10.85 ns (``+period_ns=10.85``), power 150.5 mW from the workload at 10.85 ns (runs 41 and 42)
   * - SG3
     - The Liberty views, clock reports, view reading and Gray-bus check read ``constraints/iqi_<mode>.sdc`` by name, so the grade's views and checks would have carried 13.02 ns and the view reading would still have passed, and grade SDC files of that pattern would have entered release 1.1's hand-off.
     - serious
     - Each step takes its SDC from a variable (``SDC_DIR``, ``SHIFT_SDC_FILE``, ``REPORT_SDC``, ``READ_SDC_DIR``, ``GRAY_SDC``) whose default is release 1.1's file, and the grade's SDC lies in ``constraints/grade_92m``. Every view and clock report now states its clock periods (GR6).
     - Every grade view and clock report states 10.85 ns; release 1.4's hand-off at the head compared with the one at d2578e7, file by file.
     - passes: views and clock reports state 10.85 ns (runs 41 and 42); release 1.4's hand-off differs from d2578e7's only in dates and in the stated periods (runs H1 and 44)
   * - SG4
     - The pin script derived the capture, clock, reset, scan, lane, strobe and sample pins from the macro columns and gaps, so a macro or channel move for timing would have moved pins, and only the end of the sign-off run would have shown it.
     - serious
     - The grade's pins come from ``grade_92m/pins.tsv``, written from release 1.4's final DEF by ``scripts/pin_table.py`` and compared with that DEF by ``make grade-pins``; the floorplan check compares every pin shape with the table.
     - CI floorplan check of the grade's pins (``ci-grade-flow``); sign-off ``frozen`` pins and pin order against release 1.4's DEF.
     - passes: 537 pins and 676 shapes equal the table; ``frozen`` pins and pin order 0 changes (runs 41 and 42)
   * - SG5
     - The release strobe's input delay was half the core period, so at 10.85 ns it would have fallen from 6.51 to 5.43 ns while the chip logic that drives it keeps its delay, a miss of up to 1.1 ns at the chip that the block's sign-off would not show.
     - serious
     - The grade's SDC keeps 6.51 ns for the release strobe and for the test ports' delays in func, and the integration notes give them in ns.
     - The grade's SDC as read by the sign-off run (input delay of ``release_strobe``); integration notes.
     - passes: ``set_input_delay 6.5100`` on ``release_strobe`` in the grade's resolved SDC (run 41)
   * - GR1
     - Synthesis with release 1.1's margin of 2.5 ns added to the grade's uncertainty gave 389,206 um2 of cells, 45.53% at sizing, over the floorplan band.
     - serious
     - Synthesis margin 2.0 ns for the grade (``synthesis_margin`` in its settings): 377,795 um2, 45.28%, and the placed design still met timing (+0.22 ns before the tree, from the flow's timing).
     - Floorplan check, utilization at sizing.
     - mended: 45.3% at sizing (runs 41 and 42)
   * - GR2
     - The pin table's comparison passed a layout with an extra polygon on a pin, dropped shapes with a mask from the comparison, and printed no verdict line on an error.
     - serious
     - The comparison refuses shapes it can't hold, lists every shape found only on one side and ends with PASS or FAIL; the floorplan check fails its pin row on a missing table or an answer without a verdict.
     - ``make pin-cases`` (20 cases, each seen to fail on its bad input) in CI.
     - mended, the cases pass
   * - GR3
     - In the first grade run a lockup latch's clock pin had 238 ps of slew at tt_025C_1v80 against sign-off's 150 ps: its leaf ``clkbuf_2`` drove it from 240 um away. Sign-off ``clocks`` failed (run 39).
     - serious
     - The ECO stage upsizes a clock driver whose pin is over 0.22 ns at the slow corner (``eco_clock_pin_slew``).
     - Sign-off ``clocks`` (slew at typical).
     - mended: 131 ps at tt_025C_1v80, sign-off ``clocks`` passes (runs 41 and 42)
   * - GR4
     - The grade's core tree had 0.660 ns of skew with OCV at ss_100C_1v60 against 0.6 ns, where release 1.4's had 0.420 ns. The tree builder spends skew on the data paths at 10.85 ns, and a tighter skew bound (0.15 or 0.2 ns) met the skew (0.590 ns) but took insertion to 3.553 ns against 3.5. A lower slew aim and a tree built without the data paths took insertion over 3.6 ns at the tree step.
     - serious
     - No low-power clock inverters in the tree (0.632 ns), then a clock buffer ahead of each leaf whose registers come more than 0.62 ns ahead of the latest, before the common-path credit, in the ECO stage (``eco_clock_skew``). Larger buffers on the late leaves made them later, and delay cells in the leaves' place broke the clock pins' slew.
     - ``check-clock-tree`` on the grade's layout.
     - mended: 3.134 ns and 0.540 ns (runs 41 and 42)
   * - GR5
     - The views and clock reports did not state the clock periods, so SG3's test, that every grade view states 10.85 ns, could not be read from them.
     - minor
     - Each view's header and each clock report give the periods of the mode's clocks, and the grade's hand-off gives its SDC as the timer wrote it, with every period and delay a number. Release 1.4's views and clock reports now state 13.02 ns as well, a listed difference of its hand-off.
     - The grade's hand-off files; release 1.4's hand-off compared with the one at d2578e7.
     - mended (runs 41, 42 and 44)
   * - GR6
     - A rule that made the grade's final layout depend on the phony grade-final target matched the same file inside the grade's own make call, which then called itself without end. Found on the first grade run, before any result used it.
     - minor
     - The spare plan depends on the phony target directly.
     - ``make grade-layout`` from an empty folder (run 42).
     - mended (run 42)
   * - GR7
     - The first look ran before the grade's first layout run, as the work order asked, but its write-up in the specification was committed after that run had started.
     - minor
     - None to the design; the record says so.
     - runs/18.
     - stated
   * - GR8
     - The view reading's empty top created its clocks with release 1.1's periods written into the script. On the grade's views every core and lane port group read 2.17 ns kinder than flat timing, the difference of the two periods, while the flat side read the grade's SDC.
     - serious
     - The reading takes each clock's period from the header of the view that it reads, and fails on a view that states none (seen on release 1.4's views built at d2578e7).
     - ``make grade-handoff-read``; the same on release 1.4's views.
     - mended: data port groups within 0.005 ns (runs 41 and 42)
   * - GR9
     - Mutant 108, lane 1's RESTART detection stuck at 0 (``lane_receiver.sv``, ``restart_seen``), is caught by release 1.4's bench at 13.02 ns and survives it at 10.85 ns. By reasoning from the RTL, a restart still happens through the other lanes' detection, so samples and latencies do not change; this was not simulated.
     - minor
     - None: the grade is judged by release 1.4's bench, which is locked, so no test was added. A test that reads each lane's LOST bit at a restart would catch it.
     - Sign-off ``mutants`` (control mutants 85%, at least 70%).
     - open, listed

Derivative review
-----------------

The work order for the four-stage derivative (release 3.0) and its limits were reviewed before the derivative's first layout run. The findings DV1 to DV5 held for the plan as first written, and their fixes are in the work order as carried out and in the specification (section Four-stage derivative). DF1 to DF10 are faults and weaknesses found while building the derivative. Runs are those of runs/runs.rst and the record runs/19_release_3_0_derivative.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DV1
     - Release 2.0's final DEF had no digest that make checks. ``make signoff-92m`` checked only release 1.4's start, ``frozen`` keeps pins and outline and ``record`` allows 2%, while the floorplan, pin and tree scripts that the derivative generalises are release 2.0's own, so its layout could move while its sign-off still passed.
     - serious
     - Release 2.0 was rebuilt at the head before the first flow change (0500e63), its DEF equalled run 42's, and its digest ``192634299d6c...`` is committed in ``grade_92m/final.sha256`` and checked by ``make signoff-92m`` (``grade-digest``).
     - ``make signoff-92m`` at the head after the last flow change, with the digest check.
     - passes: release 2.0 rebuilt to the digest at 0500e63 and fefcdb8, and ``make signoff-92m`` with the digest check at 7c35961 (run 46) and at adf4003 (run 54)
   * - DV2
     - The bench's workload loaded coefficients and wrote stage registers for stages 0 to 2 only, so at four stages stage 3 filtered unloaded SRAM words into the phase and the bench's own "stage 3 gave no output" check failed, and the register test listed stage 3's windows as unused. The workload is also the power run and the throughput figure.
     - serious
     - The derivative's bench patch (``four_stage/tb.patch``) sets the stage count, gives stage 3 a coefficient load (cutoff 0.05, gain 0.9) and a stage-register write (``0x02``), and moves the unused addresses off stage 3's windows. Each forced line is named in ``four_stage/README.rst``. A listed bench miss would leave the sign-off open.
     - Sign-off ``bench``, ``power`` and ``goals`` of iqi-4stage.
     - passes: sign-off ``bench`` (18 of 18), ``power`` and ``goals`` in runs 45, 48, 49, 53 and 55; the function run at four stages matched release 1.4 in coverage and mutants
   * - DV3
     - The plan's second floorplan candidate, a column of rotated tables at the west of the field, cannot be placed: two rotated tables are 1,366 um tall against a field about 915 um tall.
     - serious
     - The second candidate is the same field with the tables at the other end (west) of the north band. Both candidates' width and height were worked out before their trials.
     - The floorplan trials D1 and D2 with their placed and global-route figures.
     - passes: D2 placed +0.23 ns with 803 global-route edges at capacity and 1,616 um stage-to-stage nets, against D1's 229 edges and 1,029 um, so D1's arrangement was kept
   * - DV4
     - The locked ``cells`` of 77,000 is read by the sign-off command as the planned size, with the synthesized logic cells allowed 1.5 times it, so it bounds only a runaway netlist, and the plan's 38,500 was the original estimate, not the corrected planned size.
     - moderate
     - The limit stays, and the specification says what it does. The first placed count of the committed floorplan, 43,803, was compared with about 43,000, and the planned size was corrected to 43,800.
     - The size record in runs/19 and the specification's size section.
     - stated: 1.9% over, corrected
   * - DV5
     - With the tables in the north band the south band falls to about 500 um while it holds most of the logic and the lane tiles, and the pin script put ``core_clk`` under the first stage gap, which at four stages lies far west.
     - serious
     - Band heights come from the macro heights and access strips in the floorplan script. The lane tiles keep release 1.4's area (358.8 x 124.0 um). The pin script and the floorplan check find the gap between stages 2 and 1 by stage number.
     - The floorplan trials' overflow and placed slack, the floorplan check, and the clock-tree check's insertion and skew at ss.
     - passes: the floorplan check (lane tiles 358.8 x 124.0 um, ``core_clk`` at x 1,586.3 um under the gap between stages 2 and 1), no trial overflowed at the lane tiles, and the clock-tree check gives 3.371 ns and 0.587 ns (run 48's parasitics) 
   * - DF1
     - In trial D1 the worst placed path ran from ``core_rst_n``, under the gap between stages 2 and 1, to the register port beside the capture channel (6.5 ns bound), at -1.29 ns, and at -0.74 ns with wider gaps (D3), beyond the work order's -0.65 ns.
     - moderate
     - The register port stands west of the tables, about 350 um nearer to the reset pin.
     - Trial D4: placed slack +0.67 ns.
     - mended
   * - DF2
     - Trial D1's global routing was full (229 edges at capacity) in the gaps between stage columns at the upper row's bottom edge, where the stage logic of the logic channel reaches the north band. Its ECO stage left 13 slew violations on repair buffers routed round that congestion.
     - moderate
     - The stage gaps take the width that the field leaves over, 70.6 um.
     - Trials D3 and D4: 11 and 8 edges at capacity, no slew violation left by the ECO stage.
     - mended
   * - DF3
     - The lane tiles are 359 um wide. Clock buffers join no fence, so legalizing put the lane trees' leaves at the tiles' east edges, and a partial sign-off run on D5 read 148 clock pins over the 150 ps slew limit at the typical corner (up to 171.8 ps).
     - serious
     - ``fence_clock_buffers``: a clock buffer whose loads all lie in one fence joins it and moves to their centre before legalizing (``flow/cts.tcl``). Joining alone (D6) left the leaves at the fence's edge; with the move (D7) no lane clock pin reads over 0.22 ns at the slow corner.
     - Sign-off ``clocks`` of iqi-4stage.
     - mended: no lane clock pin over 0.22 ns at ss, sign-off ``clocks`` passes with 128.7 ps at most at tt (run 48), and in runs 53 and 55
   * - DF4
     - OpenROAD's antenna check, which sign-off runs, counts only the met4 above an SRAM's met4 input pin, while the layout tool's check counts the whole net. On D5 a 19 um met4 stub on stage 0's history ``addr1[4]`` read a side-area ratio of 520.5 against 400 at sign-off and passed the flow.
     - serious
     - An antenna step after the spares runs OpenROAD's check, buffers each SRAM pin that it names and runs the check again, which must name none.
     - The step on D5's final layout (run A1), and sign-off ``antenna`` of iqi-4stage.
     - passes: sign-off ``antenna`` on runs 45, 48, 53 and 55 and the step's check after it; on D5's layout the step cured the pin (run A1)
   * - DF5
     - Without places under routed met1 the spare planner left 917 logic cells in stage 2's logic channel beyond 200 um of any cluster on a trial layout.
     - moderate
     - A last pass of the planner may place a cluster under routed met1, only where logic is still out of reach. On the released layout that is cluster c61, 14 cells under the met1 of 27 nets.
     - The spare check on the derivative's layout; ``make spare-cases``.
     - passes: 806 spares in 62 clusters (2.03%), every logic cell within 199.9 um, clusters c05 and c20 in stage 3's column (runs 49 and 53); what routing c61 under met1 cost was not measured apart
   * - DF6
     - The bench's noise-spectrum run checks for nulls at the rates of stages 1 and 2 only (bins 12 and 6); stage 3's rate is not checked for a null, since the patch changes only what four stages force.
     - minor
     - None: the bench is locked. A check at stage 3's bin would be stronger.
     - Sign-off ``mutants``: the five mutants drawn in stage 3 were caught.
     - open, listed
   * - DF7
     - Two make runs of the derivative and its floorplan trial, started together in one checkout with separate build folders, raced on release 1.4's shared source digest (``source.sha256.new``) and one stopped.
     - minor
     - None to the design. Trial runs after that were started one after the other.
     - The rerun of D1.
     - stated
   * - DF9
     - The first derivative layout to pass the sign-off command (run 45) failed the project's clock-tree check: ``core_clk`` had 3.540 ns of insertion at ss_100C_1v60 with OCV against 3.5 ns, and 0.587 ns of skew against 0.6 ns. The latest branch ran through ten levels, among them an ``inv_2`` at a fanout of one and small buffers on long nets.
     - serious
     - The tree step may not use the weakest buffers and inverters (``clock_dont_use`` in the derivative's settings). A 0.20 ns slew aim was tried as well (trial D9).
     - ``check-clock-tree`` on the derivative's layout; trials D8 and D9 at the tree step.
     - mended: 3.371 ns and 0.587 ns at ss with OCV (D10 tree on the final layout), 0.013 ns inside the skew limit
   * - DF8
     - The antenna step ran with no pin to buffer on the released layout, so its buffering was exercised only on D5's layout (run A1).
     - minor
     - None needed; the step's check after the buffers runs on every build.
     - Run A1.
     - stated
   * - DF10
     - The first clean ``make signoff-4stage`` (run 49) and the release run on its build (run 50) failed ``faults``: the sign-off command copies the project for each fault to the machine's temporary folder, and the disk, filled by build folders that earlier runs had kept, had no room (``No space left on device``).
     - minor
     - None to the design. The kept build folders were removed, and the clean run was repeated with 63 GB free at its start.
     - Run 51 (``faults`` alone on run 49's build), run 53 (``make signoff-4stage`` clean at adf4003) and run 55 (the release bars on its build).
     - mended: ``faults`` 4 of 4 in runs 51, 53 and 55, and SIGNOFF PASS in runs 53 and 55

Low-power review
----------------

The plan for the low-power revision (release 4.0) and its limits were reviewed before its first layout run. The findings LP1 to LP3 held for the plan as first written, and their fixes are in the plan as carried out and in the specification (section Low-power revision). LF1 to LF5 are faults and weaknesses found while building the revision. Runs are those of runs/runs.rst and the record runs/20_release_4_0_low_power.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - LP1
     - A port-0 gate enabled by the select alone stops ``clk0`` right after a history write. The macro model keeps its select, write flag and address until its next ``clk0`` edge, so at the next falling edge of ``clk1`` it returns unknown bytes for the FIR's tap-0 read of the newest history word, and every stage-0 output after the first frame is unknown. Gating the wrapper's whole port clock would also lose the read-data register's load one edge after a one-cycle table lookup.
     - serious
     - Each SRAM port gate is open for the select cycle and the cycle after it, and drives the macro's clock pin alone. The read-data and bypass registers stay on the port clocks.
     - Sign-off ``bench`` and ``gatesim`` on the revision's RTL and final netlist; the output comparison with release 1.4 (``make compare-outputs``).
     - passes: bench 18 of 18 and gatesim 20 of 20 in runs 58 and 62, outputs equal cycle for cycle in the workload and restart runs
   * - LP2
     - The ``clock_gate`` wrapper holds one ``sdlclkp_1``, which gives about 0.40 ns of slew into an elastic-buffer entry (16 flops and wire, about 0.04 pF) against the 150 ps clock-pin limit at the typical corner that sign-off ``clocks`` applies.
     - minor
     - The tree step sizes or buffers each gate, and the clock-tree check holds the trees to 3.5/0.6 ns and 3.0/0.5 ns at ss with OCV.
     - Sign-off ``clocks`` and the clock-tree check on the revision's layout.
     - passes: the tree step gave each entry's gate ``sdlclkp_4``; worst register clock pin 124 ps at tt, ``clocks`` 25 of 25 (runs 62 and 63); table low's port-0 macro pin is listed as LF2
   * - LP3
     - An enable stuck at 1 reproduces release 1.4 exactly for every SRAM port gate and for a register whose other loads are never read, so such mutants survive every bench run and cost a catch against 26 of 30 and 14 of 20.
     - minor
     - Register gating is kept to the configuration registers, whose wrong loads reach the outputs. The SRAM port gates stay for their saving, and each survivor among them is listed with its reason and the margin left.
     - Sign-off ``mutants`` on the revision and its survivors' record.
     - passes with one such survivor (mutant 9, ``select0_held`` inverted in stage 2's coefficient SRAM: the macro's clock then runs in every cycle but the one after a select, and that port serves register access alone, so no run sees the missing edge): 28 of 30 against 26 and 18 of 20 against 14 in run 62, survivors 1, 9, 91 and 105; mutants 10 and 27 in the SRAM wrappers were set aside by the command's rule. On the mended copy (run 80) mutant 27, ``select0_held`` stuck at 1 in table high's wrapper, which keeps that port's clock running, was drawn and survives for the same reason: 27 of 30 and 17 of 20, survivors 1, 9, 27, 91, 104 (design review MS5) and 106 (mutant 105 of the first copy, renumbered)
   * - LF1
     - The registers, resets, noise and ratio runs failed on the first revision RTL: the testbench's two-state simulator gives the internal core reset no falling edge at time 0, so the gated configuration registers, whose clocks are stopped in reset, kept zero in place of their reset values. The four-state simulator of the project's own checks passed the same runs.
     - serious
     - The configuration register gates stay open while the core reset is asserted, so the registers take their reset values on clock edges as behind the multiplexers.
     - Sign-off ``bench`` on the revision's RTL.
     - mended: bench 18 of 18
   * - LF2
     - Table low's port-0 gate stands 180 um from the macro's clock pin, which lies on the macro's west edge in the 20 um strip along the core's edge. The pin reads about 0.29 ns of slew at ss and 0.17 ns at tt, over the 150 ps that sign-off ``clocks`` holds register clock pins to, and the flow's ECO upsizing cannot help a gate already at ``sdlclkp_4``.
     - minor
     - None that held: an ECO that moved the gate to the pin's side of the macro found no legal place nearer than before, and was dropped. The macro's arcs take the slew from its view, and sign-off ``clocks`` judges register clock pins.
     - Trial L1 (runs/ record 20); sign-off ``clocks`` and ``slack``.
     - open, listed
   * - LF3
     - The elastic-buffer gates are sinks of their lane trees, and the gated flops come after the lane's other flops, which sets each lane's skew: lane 3 reads 0.491 ns against 0.5 ns.
     - minor
     - None: within the limit. A tree for power was not taken for this reason.
     - The clock-tree check on the revision's layout.
     - stated
   * - LF4
     - The power recovery's downsizing aimed at 0.70 and 0.75 ns of setup slack, and the wires routed again left 0.647 and 0.629 ns, under the 0.65 ns floor.
     - minor
     - Rounds of setup repair follow the recovery until the routed layout meets the floor.
     - Trial L3 and the layout of run 59.
     - mended: +0.732 ns by the ECO's extraction, +0.734 ns at sign-off (run 63)
   * - LF5
     - A make of the revision's hand-off in the working build rebuilt release 1.1's layout there, whose stages were older than the head's scripts, while a sign-off run read release 1.4's DEF from the same build as its frozen start.
     - minor
     - None to the design. That make was stopped before it reached release 1.4's folders (release 1.4's DEF kept its digest), and the revision's abstract comparison runs in the clean builds.
     - Run 58's ``frozen`` check and the digest of release 1.4's DEF.
     - stated
   * - LF6
     - After the first power recovery with rounds of setup repair (DEF ``76756ad6``), sign-off ``electrical`` failed at ss in both modes: two hold buffers left by smaller drivers on long wires read 0.92 and 0.88 ns of slew at ``u_lane2.word[4]`` and ``word[5]`` against 0.75 ns, and ``capture_out[135]`` read 0.75 ns. The ECO's own report showed them, and its end check looked at setup and hold alone.
     - serious
     - The ECO repairs the slew and load limits after the downsizing and in every round, and fails when a net is over its limits at the end.
     - Runs 59 and 61 (the miss), trial L4 and run 62 (sign-off ``electrical`` on the mended layout).
     - mended: ``electrical`` 19 of 19 in runs 62 and 63

Mend review
-----------

MS1 and MS2 are faults found in releases 1.4 to 4.0 after their sign-off, and MS3 and MS4 gaps in what the documents gave for the delivered layouts. The mend of MS1 and MS2 is a patch on release 1.4's patched copy (``mend/rtl.patch``, with the test patch ``mend/tb.patch``). Releases 2.0 and 3.0 are built from the mended copy and were laid out again; release 4.0's mended copy is put into its first layout by an ECO (``mend/README.rst``, Release 4.0). Release 1.4 is not laid out again and carries both faults. MF1 to MF5 are faults and weaknesses found while laying out the three releases again, and ME1 to ME3 points of release 4.0's ECO. Runs are those of runs/runs.rst and the records runs/21_link_status_and_register_port_mend.rst and runs/22_release_4_0_mend_eco.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 18 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - MS1
     - An overflow that stops the link while it is ARM or ARMED records nothing, since the deskew unit's status pulses are qualified by RUNNING. With lane skews of 0, 1, 0 and 4 words and no strobe until T0 + 42, lanes 0 and 2 overflow at about T0 + 18 in ARMED, the link re-arms, and STATUS reads ``0x00100001`` (STROBE_REFUSED, LINK_STATE ARM) with no OVERFLOW bit, so software can't tell a late strobe from an early one.
     - serious
     - An overflow that stops the link in ARM or ARMED records OVERFLOW for the lanes that overflowed, in a register of its own that joins the recorded cause, so release 1.2's recording stage never adds LOST for lanes that ARM has not aligned yet. Other exits from ARM and ARMED record nothing (interface document, STATUS).
     - ``window``: skews 0, 1, 0 and 4 with the strobe at T0 + 42 and with none. ``test_mode``: the refused early strobe, after which the other lanes overflow in ARMED.
     - mended in releases 2.0, 3.0 and 4.0: both runs fail on release 1.4's copy with the test patch (``STATUS 0x00100001``, expected OVERFLOW ``0x5``) and pass on the mended copies and, in sign-off ``gatesim``, on their final netlists (release 4.0: run 80); open in release 1.4
   * - MS2
     - A register reset while a HISTORY read waits for the clearing pass leaves the core side busy until the pass ends, because the noise stage holds the read and the register side takes a request only once the core is seen idle. An ID read 16 ``reg_clk`` cycles after the reset is acknowledged 125 to 145 cycles later, against the 32 of the interface document.
     - serious
     - A read still waiting when the register side's ready level is seen low (only its reset lowers it) is dropped, and ``access_drop`` makes each noise stage drop its waiting HISTORY read, so the late answer never meets a later transfer. A write is answered within a few cycles and is carried out whole.
     - ``resets``: a HISTORY read at the strobe plus 10 cycles, a register reset of 8 cycles 2 to 8 cycles after it, then an ID read, a TABLE read and a MATRIX_Q write, each within 32 cycles and with its data.
     - mended in releases 2.0, 3.0 and 4.0: the run fails on release 1.4's copy with the test patch (ID acknowledged after 141 register cycles) and passes on the mended copies and, in sign-off ``gatesim``, on their final netlists (release 4.0: run 80); open in release 1.4
   * - MS3
     - The property check of the lane-reset status read release 1.2's copy of the link logic for every release, and its data invariant named the old storage array. Release 4.0's buffer writes each entry through a clock gate and its lane receiver changed, so its properties were unproved.
     - serious
     - The proof runs on each release's own sources: the mended copy for releases 2.0 and 3.0, and release 4.0's mended copy with a latch model of the clock-gate cell and the invariant naming the gated storage. Each release's sign-off make runs its own proof, and its ``released_status_logic`` fault undoes the lane-reset fix in those sources.
     - ``make proof-mend``, ``make low-proof`` and the faults of ``iqi-92m``, ``iqi-4stage`` and ``iqi-lowpower``.
     - passes: k-induction and every cover on both copies, and each fault gives ``DONE (FAIL``
   * - MS4
     - The integration notes gave the eight Gray buses at three corners for release 1.1's layout (run 22) only. The later layouts were reported by their worst bus, and release 4.0's lane 2 read pointer read 0.572 ns of skew where the table showed 0.390 ns.
     - minor
     - The integration notes give the table of every delivered layout, written by ``scripts/gray_table.py`` from its Gray-bus check, with the run that made it.
     - The Gray-bus check of each delivered layout.
     - stated
   * - MS5
     - A mutant of the mend survives in releases 2.0, 3.0 and 4.0 (mutants 104, 107 and 104): ``access_done`` stuck at 0 where it clears ``waiting``. The wait then stays set after the first SRAM window access, and a register reset drops it with ``core_busy`` already low or about to fall, while the register side stays not ready until the core is seen idle.
     - minor
     - None: by reasoning from the RTL no port sees the difference, since ``finish`` and the read data still take ``access_done`` and no answer comes without a request. A test can't tell it apart, so none was added.
     - Sign-off ``mutants`` on releases 2.0, 3.0 and 4.0 (runs 71, 72 and 80).
     - open, listed: 29 of 30 and 16 of 20 in release 2.0, 29 of 30 and 18 of 20 in release 3.0, 27 of 30 and 17 of 20 in release 4.0
   * - MF1
     - Release 3.0's core tree on the mended copy had 0.619 ns of skew against 0.6 ns at ss with OCV, 0.688 ns before the common-path credit, from stage 2's history read register (late) to stage 0's coefficient read register (early). The first delivery's tree had 0.587 ns.
     - serious
     - As in release 2.0, the ECO stage puts a clkbuf_2 ahead of each core leaf more than 0.62 ns (before the credit) ahead of the latest (157 leaves).
     - The clock-tree check on release 3.0's layout (runs 68 and 72).
     - mended: 3.364 ns and 0.541 ns
   * - MF2
     - The derivative sizes its outline from its netlist, and the mended netlist's cells take 511 um2 less, so the core came out 0.46 um narrower than the first delivery's and 166 pins moved 0.46 um west. A layout with the first delivery's core (trial D15), whose die and 537 pins then equal the first delivery's, gave a core tree of 3.26 to 3.69 ns at the tree step, which 471 delay buffers in the ECO stage did not mend.
     - minor
     - None that held. The outline follows the sizing rule, and the chip takes release 3.0's new abstract.
     - Trial D15 and the pin tables of both floorplans.
     - open, listed
   * - MF3
     - Release 4.0 on the mended copy (trial M1): lane 2's tree behind its mux came out as long as the core tree, so in shift its test input wanted a tap ahead of the core tree's root, and lane 2's read-pointer bits missed hold by 0.095 ns at ff on the nets that the Gray layout keeps from repair. The flow's ECO stage stopped on them (RSZ-3017).
     - serious
     - A second delay cell in every read-pointer bit cleared the hold miss (trial M3), but raised the read-pointer skew to 0.63 to 0.88 ns with OCV (trial M6).
     - Trials M1 to M8 (runs 69, 73 and 74).
     - left: release 4.0 takes the mend by an ECO on its first layout (ME1), which keeps its trees and recovery
   * - MF4
     - Release 4.0 on the mended copy: the core reset reaches the register port's read data through the reset synchronizer's bypass in test mode, a 6.5 ns bound that the flow left at 0.26 to 0.69 ns, under the power recovery's floor of 0.65 ns. The recovery keeps the reset trees, so it stopped with the floor missed, and with the worst path under its 0.70 ns aim it resized 49 to 104 cells, against 4,631 on the first delivery.
     - serious
     - Tried: each endpoint that the flow left under the floor is held to its own slack less 0.01 ns, and the logic that the reset ports reach keeps its cells (trials M4 to M8). The last trial still had 3 to 12 endpoints under the floor.
     - Trials M4 to M8.
     - left: release 4.0 takes the mend by an ECO on its first layout (ME1), which keeps its trees and recovery
   * - MF5
     - Release 4.0's lane and core trees on the mended copy: with the lane buffers joined to their fences, lanes 1 and 2 had 0.84 and 0.70 ns of skew against 0.5 ns and the core 0.676 ns against 0.6 (run 69); without the weakest clock cells the core tree's insertion was 3.686 ns against 3.5 and lane 2's write-pointer bits 1.051 ns of skew against 1.0 (run 73); with the first settings and the core's leaf buffers, lane 1 had 0.502 ns and lane 2's registers in shift 1.565 ns of port skew against 1.5 (run 74). The builder balances the 16 entry gates of a lane against its free branches coarsely, and the first delivery had lane 3 at 0.491 ns (LF3).
     - serious
     - Tried: leaf buffers ahead of the early lane drivers before the power recovery and a test tap buffer every 800 um (trial M8), which moved the register port's bounds under the recovery's floor. A new layout of release 4.0 was given up for the ECO of ME1.
     - Runs 69, 73 and 74 and trial M8.
     - left: release 4.0 takes the mend by an ECO on its first layout (ME1), which keeps its trees and recovery
   * - ME1
     - A new layout of release 4.0 from its mended copy did not close its lane and core trees with the power recovery (MF3 to MF5), though the mend's logic is a few dozen cells.
     - serious
     - The mend goes into release 4.0's signed-off routed database by an ECO: four new registers, new cones for nine registers and 63 gates, with every start cell locked and only the 154 changed nets routed again (``mend/``, Release 4.0). The start layout is checked against its signed-off digest first.
     - Runs 78 to 83: sign-off ``equiv`` against the mended copy's synthesis, ``rtl``, ``gatesim``, ``slack``, ``clocks``, ``frozen`` and the own checks on the result.
     - mended: core tree 3.449 and 0.549 ns and lane trees as before, setup +0.734 ns, hold +0.104 ns, 102.08 mW
   * - ME2
     - The list of registers whose next state the mend changes (``mend/low_changed.txt``) was read from the patch. A register that it missed would keep release 1.4's function in the ECO's netlist.
     - serious
     - Sign-off ``equiv`` proves the final netlist equal to the synthesis of release 4.0's mended copy register by register, and ``rtl`` to the mended RTL, so a missed register fails there.
     - Sign-off ``equiv`` and ``rtl`` (runs 78 and 80).
     - passes: equal, 6 of 6 items
   * - ME3
     - The four new registers add flops to one scan chain and sinks to one core leaf (``clknet_leaf_123_core_clk``), which could move the signed-off tree's skew, the leaf's clock-pin slew and the chains' balance.
     - minor
     - Each new register follows the ``overflow_recorded`` bit that it feeds in that bit's chain, on its reset and scan enable, so the eight chains hold 889 to 893 flops.
     - ``check-scan`` (8 chains shifted), ``check-clock-tree`` and sign-off ``clocks`` (runs 78 and 80).
     - passes: chain 3 holds 893 flops, the trees' insertion and skew equal the first layout's, and the worst register clock-pin slew at tt is 127 ps against 124 ps
