Integration notes
=================

Carvel-IQI is delivered as the hardened block ``iqi``. The ASIC places two copies, one per RF output. Each copy is the same GDS, abstract and timing views. This document lists what chip integration needs beyond the interface document. Figures come from the layout of release 1.2. The hand-off readings of releases 1.3 and 1.4 differ from them by at most 0.003 ns, and their clock reports by at most 0.003 ns in release 1.3 and 0.001 ns more in release 1.4 (doc/release.rst).

Release 1.4 replaces release 1.3 in place. It is release 1.3's layout changed in metal and via layers alone, so the chip keeps the block's abstract, pin plan and base layers. The masks to make again are listed in ``iqi_masks.tsv`` in the hand-off: mcon, met1, via, met2, via2, met3, via3 and met4. At the ports it differs only in the ID register, which reads ``0x49510183`` where releases 1.0 to 1.3 read ``0x49510103`` (the interface document, Register map). Its GDS, netlist, parasitics and timing views are new, and the spare list marks the two spares that the change uses.

Release 1.3 replaces release 1.2 in place. It adds 59 clusters of spare cells to release 1.2's layout and changes no function, so the ports behave exactly as in release 1.2. Its abstract and pin plan are the same files, and its GDS, netlist, parasitics and timing views are new, together with the spare list. From release 1.3 on, the block's base layers (diffusion, poly and the cells' own layers) are the ones the chip tapes out with, and a later change to the block is planned as a change of metal and via layers on the spares.

Release 2.0 is the 92.16 MHz grade of release 1.4, a new tape-out of the block for a chip whose DAC runs at 184.32 MS/s. It drops into release 1.4's slot: the outline, the die and every signal and supply pin have release 1.4's shapes and places, and its abstract equals release 1.4's in outline and pins. Its function, registers, ID value and latencies in cycles are release 1.4's. The chip changes the block's clocks, its power and its timing views, as given in Release 2.0 below, and every other layer of the block is new. Release 2.0 is now delivered as laid out again with the mend of the link status and the register port (the interface document, STATUS and Transfer): its abstract still equals release 1.4's in outline and pins, and its GDS, netlist, parasitics and timing views are new. Release 4.0 carries the mend too, and release 1.4 carries both faults.

Release 1.2 replaced release 1.1 in place. Its abstract and pin plan are the same files, so a floorplan built on release 1.1 stands, and its GDS, netlist, parasitics and timing views are new. At the ports it differs only in the STATUS event bits LOST, OVERFLOW and UNDERFLOW, which appear one core cycle later (the interface document, STATUS), and in a lane reset while the link runs, which now always sets LOST and never UNDERFLOW for that lane. Software that waits for the event bits after seeing LINK_STATE leave RUNNING must allow one more core cycle.

Hand-off views
--------------

``make revision-handoff`` rebuilds every view of release 1.4 from the checkout into ``build/eco/id_revision/handoff``, ``make spare-handoff`` those of release 1.3 into ``build/eco/spare_cells/handoff``, ``make eco-handoff`` those of release 1.2 into ``build/eco/lane_reset_status/handoff``, and ``make handoff`` those of release 1.1 into ``build/iqi/handoff``.

============  ============================================  ===========================================================================================
view          file                                          contents
============  ============================================  ===========================================================================================
layout        ``iqi.gds``                                   SRAM layouts merged, pin shapes on datatypes 16 and 20
abstract      ``iqi.lef``                                   outline 2,458.24 by 1,966.56 um, 535 signal pins on met2 and met3 on their edges, supply pins on met5, obstruction on met1 to met4
netlist       ``iqi.v``                                     routed netlist with scan, without fill and taps
timing views  ``iqi_MODE_CORNER_late.lib``, ``_early.lib``  func at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, shift at ss_100C_1v60 and ff_n40C_1v95, each written in a session with that mode and corner alone
parasitics    ``iqi_CORNER.spef``                           extraction of the final layout with the kit's rules and via resistances, the same as the sign-off extraction
constraints   ``iqi_func.sdc``, ``iqi_shift.sdc``           the block's own constraints by mode, as used at sign-off
clocks        ``clocks_MODE_ss_100C_1v60.rpt``              slow-corner clock reports of func and shift, described below
============  ============================================  ===========================================================================================

The func views model the block with ``test_mode`` and ``scan_en`` at 0, and the shift views with ``test_mode`` at 1, ``scan_en`` timed and the test clock entering at ``core_clk`` with a 50 ns period. Each holds setup and hold arcs from every synchronous input to its clock, clock-to-output arcs for every output, the clock tree's latency as minimum and maximum clock tree paths on the clock pins, and minimum pulse width and period on the clocks. ``scan_out`` has no arcs in func, because it is 0 while ``test_mode`` is 0, and ``test_mode`` has no arcs in either mode. The SRAM macros have a typical-corner Liberty view only, so every figure that passes through an SRAM is an estimate, and the constraints derate those macros by 10% instead of 5%.

The views of a mode and corner are read as a pair, the late view with ``read_liberty -max`` and the early view with ``read_liberty -min``. A Liberty arc has one delay, so the clock-to-output arcs of the late view carry the constraints' late derate (1.05) and those of the early view the early derate (0.95). The setup, hold and clock-tree arcs are the same in both and already carry the derates, so the chip's own derates must not be applied to the block's instance again. The views must be used with propagated clocks at the top, or their clock tree paths are not counted and every arc at the ports is off by the block's insertion delay (2.3 to 2.8 ns for ``core_clk`` at ss).

Read this way in an empty top, every data port group was within 0.004 ns of flat timing of the block with the sign-off parasitics, in setup and in hold, in func at all three corners and in shift at both: each lane's data and control, the register port in and out, ``release_strobe``, ``capture_in``, ``capture_out``, ``sample_data``, ``sample_valid``, and in shift the scan ports (runs/12 for release 1.1, runs/15 for release 1.2). ``make revision-handoff-read`` repeats that reading for release 1.4, ``make spare-handoff-read`` for release 1.3, ``make eco-handoff-read`` for release 1.2 and ``make handoff-read`` for release 1.1, on a build with the sign-off command's parasitics.

The resets are the exception. The constraints bound each reset from its pin to the reset synchronizers (in shift, to every flop) by 6.5 ns, with clock latency ignored and no removal check, and a Liberty view can't hold such a bound. The views carry a setup arc against the reset's clock edge instead, which is not the block's requirement and should be left out of chip timing. The chip must bound the path from its reset source to each reset pin itself, by 6.5 ns less the block's own delay:

===============  ===================  ===================  ===================  ====================  ====================
reset            func, ss_100C_1v60   func, tt_025C_1v80   func, ff_n40C_1v95   shift, ss_100C_1v60   shift, ff_n40C_1v95
===============  ===================  ===================  ===================  ====================  ====================
``core_rst_n``   3.56 ns              1.99 ns              1.33 ns              6.06 ns               2.19 ns
``lane_rst_n0``  2.23 ns              1.24 ns              0.82 ns              2.65 ns               0.99 ns
``lane_rst_n1``  1.71 ns              0.94 ns              0.63 ns              1.79 ns               0.69 ns
``lane_rst_n2``  2.23 ns              1.23 ns              0.82 ns              2.26 ns               0.86 ns
``lane_rst_n3``  3.72 ns              2.05 ns              1.34 ns              4.11 ns               1.52 ns
``reg_rst_n``    0.55 ns              0.31 ns              0.21 ns              1.06 ns               0.44 ns
===============  ===================  ===================  ===================  ====================  ====================

These are the late delays from each pin with the constraints' derates and the sign-off parasitics. In shift ``core_rst_n`` leaves only 0.44 ns at ss, so the tester must change the resets only while the test clock is stopped, as the shift constraints assume.

Release 2.0
-----------

``core_clk`` and ``lane_clk0`` to ``lane_clk3`` run at 10.85 ns (92.16 MHz), and ``reg_clk`` stays at 20 ns. The test clock stays at 50 ns. Every port budget stays in ns: lane inputs 5.2 ns, sample outputs 5.9 ns, register port 10 ns each way, capture bus 6.5 ns each way. The release strobe's input delay and the test ports' delays in func stay at 6.51 ns, the value that release 1.4 set as half its period, because the chip logic that drives them keeps its delays. In shift the test ports keep 40% of 50 ns.

``make grade-handoff`` builds the package into ``build/grade_92m/spares/handoff``, with the same views as release 1.4's (Hand-off views) at the grade's clocks:

============  ============================================  ===========================================================================================
view          file                                          contents
============  ============================================  ===========================================================================================
layout        ``iqi.gds``                                   the grade's layout, SRAM layouts merged
abstract      ``iqi.lef``                                   release 1.4's outline, signal pins and supply pins
netlist       ``iqi.v``                                     routed netlist with scan, without fill and taps
timing views  ``iqi_MODE_CORNER_late.lib``, ``_early.lib``  as release 1.4's, each stating the clock periods of its mode
parasitics    ``iqi_CORNER.spef``                           extraction of the grade's final layout, as at sign-off
constraints   ``iqi_func.sdc``, ``iqi_shift.sdc``           the grade's constraints as the timer wrote them, every period and delay a number
clocks        ``clocks_MODE_ss_100C_1v60.rpt``              slow-corner clock reports, stating the periods
spares        ``iqi_spares.tsv``                            the grade's own spare cells
============  ============================================  ===========================================================================================

The power of the sustained workload at 10.85 ns is 147.8 mW at tt_025C_1v80, against 122.7 mW for release 1.4 at 13.02 ns; it is an estimate, since the SRAMs are counted by their typical-only views and 6.0 mW each for IR. The block's static IR drop with ideal sources at its met5 pins is 0.054% (0.98 mV) per rail, so the chip's grid must keep its own drop to those pins within 3% less that. The clock reports of the grade give ``core_clk`` 3.036 ns latest and 2.302 ns earliest latency at ss_100C_1v60 and the lane clocks 1.29 to 1.79 ns, and the clock-tree check, with the common-path credit, 3.036 ns of insertion and 0.556 ns of skew for ``core_clk``. The views must be used with propagated clocks at the top, as release 1.4's. Read in an empty top beside flat timing with the sign-off parasitics, every data port group of the grade's views was within 0.003 ns (``make grade-handoff-read``); the resets are the same exception as below.

Release 3.0
-----------

Release 3.0 is the four-stage derivative of release 1.4, a new tape-out for another ASIC, with an outline of its own: a die of 2,686.86 by 2,151.52 um (5.781 mm2) around a core of 2,659.26 by 2,129.76 um. It is delivered as laid out again with the mend of the link status and the register port, and its outline follows the derivative's sizing rule from the mended netlist. The first delivery's die was 0.46 um wider, and 166 pins (the samples on the east edge, the register port on the north edge, the clock, reset and test ports on the south edge) stand 0.46 um further west than there, so the chip must take the new abstract. Its pins stand on release 1.4's edges and in release 1.4's order along each edge, placed from the new outline: the lane groups on the west edge at the middle of each lane tile (pitch 124 um), the samples on the east edge, ``capture_out`` over the capture channel and the register port east of it on the north edge, and ``capture_in``, ``core_clk`` and ``core_rst_n`` under the gap between stages 2 and 1, and the test ports on the south edge. The clocks, the port budgets in ns and the modes are release 1.4's (Clocks, Timing budgets at the ports).

``make four-layout`` builds the layout into ``build/four_stage/antenna/final`` and ``make four-handoff`` the package into ``build/four_stage/antenna/handoff``, with the same views as release 1.4's (Hand-off views):

============  ============================================  ===========================================================================================
view          file                                          contents
============  ============================================  ===========================================================================================
layout        ``iqi.gds``                                   the derivative's layout, ten SRAM layouts merged
abstract      ``iqi.lef``                                   outline 2,686.86 by 2,151.52 um, 537 pins on their edges, supply pins on met5
netlist       ``iqi.v``                                     routed netlist with scan, without fill and taps
timing views  ``iqi_MODE_CORNER_late.lib``, ``_early.lib``  as release 1.4's, each stating the clock periods of its mode
parasitics    ``iqi_CORNER.spef``                           extraction of the derivative's final layout, as at sign-off
constraints   ``iqi_func.sdc``, ``iqi_shift.sdc``           release 1.4's constraints as the timer wrote them, every period and delay a number
clocks        ``clocks_MODE_ss_100C_1v60.rpt``              slow-corner clock reports, stating the periods
spares        ``iqi_spares.tsv``                            the derivative's own spare cells
============  ============================================  ===========================================================================================

The power of the sustained workload at 13.02 ns is 140.5 mW at tt_025C_1v80, against 122.7 mW for release 1.4; it is an estimate, since the ten SRAMs are counted by their typical-only views. The IR check counts each SRAM at 5 mW, and the block's static drop with ideal sources at its met5 pins is 0.045% (0.82 mV) per rail, so the chip's grid must keep its own drop to those pins within 3% less that. The clock reports give ``core_clk`` 3.365 ns latest and 2.651 ns earliest latency at ss_100C_1v60, SRAM clock pins included, and the lane clocks 1.28 to 2.40 ns. The clock-tree check, with the common-path credit, gives 3.364 ns of insertion and 0.541 ns of skew for ``core_clk`` at the registers. The views must be used with propagated clocks at the top, as release 1.4's. Read in an empty top beside flat timing with the sign-off parasitics, every data port group of the derivative's views was within 0.003 ns (``make four-handoff-read``); the resets are the same exception as release 1.4's (Hand-off views).

Release 4.0
-----------

Release 4.0 is the low-power revision of release 1.4, a new tape-out of the block for the same slot of the same ASIC. It drops into release 1.4's slot: the outline, the die and every signal and supply pin have release 1.4's shapes and places, and its abstract equals release 1.4's in outline and pins. Its function, registers, ID value, latencies in cycles, clocks, port budgets and constraints of both modes are release 1.4's. The chip changes the block's power and its timing views. It is delivered with the mend of the link status and the register port (the interface document, STATUS and Transfer), put into its first layout by an ECO that kept every start cell in place: its abstract is unchanged, and its GDS, netlist, parasitics and timing views are new.

``make low-mend-layout`` builds the layout into ``build/low_power/mend/final`` and ``make low-handoff`` the package into ``build/low_power/mend/handoff``, with the same views as release 1.4's (Hand-off views):

============  ============================================  ===========================================================================================
view          file                                          contents
============  ============================================  ===========================================================================================
layout        ``iqi.gds``                                   the revision's layout, SRAM layouts merged
abstract      ``iqi.lef``                                   release 1.4's outline, signal pins and supply pins
netlist       ``iqi.v``                                     routed netlist with scan, without fill and taps
timing views  ``iqi_MODE_CORNER_late.lib``, ``_early.lib``  as release 1.4's, each stating the clock periods of its mode
parasitics    ``iqi_CORNER.spef``                           extraction of the revision's final layout, as at sign-off
constraints   ``iqi_func.sdc``, ``iqi_shift.sdc``           release 1.4's constraints as the timer wrote them, every period and delay a number
clocks        ``clocks_MODE_ss_100C_1v60.rpt``              slow-corner clock reports, stating the periods
spares        ``iqi_spares.tsv``                            the revision's own spare cells
============  ============================================  ===========================================================================================

The power of the sustained workload at 13.02 ns is 102.1 mW at tt_025C_1v80, against 122.7 mW for release 1.4; it is an estimate, since the SRAMs are counted by their typical-only views and 5 mW each. The block's static IR drop with ideal sources at its met5 pins is 0.028% (0.50 mV) per rail, so the chip's grid must keep its own drop to those pins within 3% less that. The clock gates inside the block change no timing at its ports: the clock reports give ``core_clk`` 3.481 ns latest and 2.833 ns earliest latency at ss_100C_1v60, SRAM clock pins included, and the lane clocks 1.55 to 2.60 ns, and the clock-tree check, with the common-path credit, 3.449 ns of insertion and 0.549 ns of skew for ``core_clk`` at the registers. The views must be used with propagated clocks at the top, as release 1.4's. Read in an empty top beside flat timing with the sign-off parasitics, every data port group of the revision's views was within 0.005 ns (``make low-handoff-read``); the resets are the same exception as release 1.4's (Hand-off views), and the reading's table in the hand-off folder gives their flat figures.

Pins and floorplan
------------------

Pins stand on the edges given in the interface document: lanes and the release strobe on the west edge (lane 0 to the south), samples on the east edge, the register port and ``capture_out`` on the north edge, ``capture_in``, the core clock and reset and the test ports on the south edge. ``core_clk`` enters below the gap between the columns of stages 2 and 1, near mid-width.

The block uses met1 to met4 for signals. The chip's routing may cross it on met5 only, between the block's met5 straps.

Clocks
------

=============  ========  ==================================================================================================
clock          period    source and relation
=============  ========  ==================================================================================================
``core_clk``   13.02 ns  from the sample-clock tree
``lane_clkN``  13.02 ns  recovered clock of lane N, the same frequency as ``core_clk`` at any phase, asynchronous to ``core_clk`` and to each other
``reg_clk``    20 ns     asynchronous to every other clock
=============  ========  ==================================================================================================

The slow-corner clock reports give, for each clock of each mode (``core_clk``, ``lane_clk0`` to ``lane_clk3`` and ``reg_clk`` in func, ``test_clk`` in shift), the sinks, the depth and cells of the tree, the earliest and latest latency and the skew from the timer's latency report, the worst slew at any clock pin, the clock gates and muxes that pass the clock, and the timer's own report. They are timed at ss_100C_1v60 with the derates of the mode's constraints and the hand-off parasitics, which are the sign-off extraction. From the release's layout:

=============  =====  =====  =====  ============  =============  =========  ================
clock          sinks  depth  cells  latest (ns)   earliest (ns)  skew (ns)  worst slew (ns)
=============  =====  =====  =====  ============  =============  =========  ================
``core_clk``   5829   10     584    2.840         2.296          0.544      0.243
``lane_clk0``  300    6      32     1.751         1.447          0.305      0.174
``lane_clk1``  301    6      33     1.485         1.230          0.255      0.188
``lane_clk2``  301    5      29     1.499         1.267          0.231      0.160
``lane_clk3``  301    6      33     1.773         1.488          0.285      0.176
``reg_clk``    98     5      15     1.281         1.096          0.185      0.120
``test_clk``   7129   12     726    3.607         2.296          1.311      0.243
=============  =====  =====  =====  ============  =============  =========  ================

The timer's skew here is the latest late latency less the earliest early one over every sink of the clock, latches and SRAM clock pins included, without credit for the common path. The specification's targets are judged by the project's clock-tree check on the sign-off parasitics: ``core_clk`` 2.84 ns of insertion and 0.419 ns of skew, the lane clocks at most 1.77 ns and 0.168 ns, against 3.5 and 0.6 ns and 3.0 and 0.5 ns. The worst clock-pin slew in these reports is at an SRAM clock pin. At the typical corner, where its limit of 150 ps stands, the worst clock pin reads 117 ps.

Resets
------

===============  ===============  ==============================================
reset            minimum length   domain
===============  ===============  ==============================================
``core_rst_n``   16 core cycles   core
``lane_rst_nN``  8 lane cycles    lane N
``reg_rst_n``    8 reg cycles     register port
===============  ===============  ==============================================

Each reset is asserted asynchronously and released through a two-flop reset synchronizer in its own domain. The resets may overlap in any order. Their effects are given in the interface document.

Link start and latency
----------------------

The release strobe is sampled at core edges. With lane skews of 0 to 4 words it must be sampled high at core edge S between T0 + 9 and T0 + 14, where T0 is the core edge of the engine's marker launch. The nominal strobe S = T0 + 11 gives a latency of 20 core cycles from the marker launch to the first valid sample. The derivation is in the Carvel-IQI specification, section Release window.

From the elastic-buffer read to the sample output the latency is 9 core cycles, specified and measured in every testbench run of run 22, and the DAC interface's marker delay must be matched to it. Over 27 link restarts by RESTART words and resets, with lane phases and up to four words of lane-to-lane skew varied, the latency from the marker to the output did not change (spread 0, testbench ``restart``, in the sign-off bench check of run 22). The engine must leave 128 lane words from the first RESTART word or the end of any reset to the next MARKER.

Capture bus
-----------

``capture_out`` equals ``capture_in`` two core cycles earlier. The bus passes through exactly two ``core_clk`` registers, ``u_capture_south`` within about 100 um of the south edge and ``u_capture_north`` within about 100 um of the north edge, and crosses the block from south to north at right angles to the sample flow. Its budget is 6.5 ns in and 6.5 ns out. The capture registers have no reset.

Test
----

``test_mode`` at 1 bypasses the reset synchronizers and puts the lane and register domains on ``core_clk``, which then carries the test clock at 20 MHz (50 ns). ``scan_en`` at 1 shifts the eight scan chains, of 886 to 896 flip-flops each, from ``scan_in[7:0]`` to ``scan_out[7:0]`` and holds every SRAM chip select inactive. ``scan_out`` is 0 while ``test_mode`` is 0. In operation both are 0.

Spare cells
-----------

The block holds 59 clusters of spare cells for changes in metal and via layers alone. Each cluster has two ``inv_1``, two ``nand2_1``, two ``nor2_1``, one each of ``a21oi_1``, ``o21ai_0``, ``mux2_2``, ``xor2_1`` and ``buf_2``, a scan flip-flop without reset (``sdfxtp_1``) and one with asynchronous reset (``sdfrtp_1``), and its own tie cell (``conb_1``). Every spare input is tied to the tie cell's LO output, every spare output is open, and the flip-flop with reset is held in reset, so the spares never switch. Their clocks are tied too. A change that uses a spare flip-flop must route its clock from the nearest leaf buffer of its domain. The spares are off the scan chains and carry ``dont_touch`` in the database.

As placed in release 1.3, every logic cell has a complete cluster within 200 um (Manhattan, to the cluster's centre). Each lane tile and the register port's region hold clusters of their own, in the lane's or reg_clk's domain. No spare lies over an SRAM, in a macro halo or across the capture channel.

``iqi_spares.tsv`` in the hand-off lists every spare and tie cell (instance, cell, centre in um, cluster, region, clock domain). It is written by the project's spare check from the final layout. A metal-only change starts from that list: the change picks spares of its domain near the logic it mends, cuts their inputs from the tie net and connects them in metal and via layers only. The list also tells a chip-level ECO which instances are spares, so that no chip step removes them. From release 1.4 on, its ``use`` column marks each used spare with the nets of its pins, and ``iqi_spares_far.tsv`` lists the logic cells that no complete cluster reaches within 200 um once those spares are used (633 cells in release 1.4, up to 268.4 um, all near cluster c07).

Release 1.4 uses ``spare_c07_o21ai_0_0`` and ``spare_c07_inv_1_0``. The procedure for a later metal-only fix, written from that change, is in ``eco/id_revision/README.rst``: the fix as an RTL patch with a failing test, its logic found by query in the released netlist, the spares, the change as two tables of pins and nets, the estimate before the first run, the script on the rebuilt release, its own sign-off configuration with base layers frozen and a fault without the new connection, the own checks with the change's spare list, and the mask list against the released GDS.

Power
-----

The supply nets are ``VPWR`` and ``VGND`` on met5 straps. The block's static IR drop was computed with ideal sources at its met5 pins: 0.045% (0.82 mV) per rail at the sustained workload, with 5 mW per SRAM. The chip's own drop to those pins adds to it, so the chip's grid must keep that drop within 3% less the block's 0.045%, that is 2.95% per rail. The power of the sustained workload at 13.02 ns is 122.7 mW at tt_025C_1v80. It is an estimate, since the SRAMs are counted by their typical-only views.

Timing budgets at the ports
---------------------------

The port budgets of the constraints are the chip's: lane inputs 5.2 ns, sample outputs 5.9 ns, register port 10 ns each way, capture bus 6.5 ns each way, the release strobe and the test ports half (func) or 40% (shift) of their clock. They count from the mean clock arrival at the block's registers.

Gray-bus report
---------------

Each lane passes its Gray write pointer to ``core_clk`` and takes its Gray read pointer back, five bits each way into two-flop synchronizers. The project's Gray-bus check reports every bus at every corner with the constraints' derates: the late delay of each bit from its launching clock pin to its first synchronizer flop, against 6.5 ns, and the skew between the bits, the latest late arrival less the earliest early arrival less the common path of the launch clocks, against 1.0 ns. The limits are judged at ss_100C_1v60. The table of each delivered layout below is written by ``scripts/gray_table.py`` from that layout's Gray-bus check with its sign-off parasitics, and names the run (worst bit delay and skew of each bus in ns).

.. include:: gray_buses.rst

The read-pointer bits include a delay cell of one size in every bit, which keeps hold in test capture, so their delay is about 2.0 ns at ss.
