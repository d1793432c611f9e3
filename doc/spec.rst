Carvel-IQI specification
========================

Carvel-IQI is the IQ impairment and phase-noise injector of the vector signal generator's baseband ASIC. It receives baseband samples from the waveform engine over four lanes, applies a programmable real 2x2 gain and phase matrix and a DC offset, rotates every sample by a frequency offset plus synthesized phase noise, and delivers two complex 16-bit samples per core cycle (153.6 MS/s at 76.8 MHz) to the DAC interface. It also carries the 144-bit capture bus from the loopback receiver south of it to the capture memory north of it. The ASIC holds two copies. Each copy is hardened once as the flat block ``iqi`` on sky130hd, with no hardened partition inside, so there is one sign-off level and no flat timing across levels.

The behaviour at the ports and registers is defined in the Carvel-IQI interface document. This document describes how the block is built: units, pipelines, clocks, crossings, memories, floorplan and the derivations behind the figures in the interface document.

This document describes release 1.2. Its RTL is release 1.1's RTL, which stays frozen in ``rtl/``, with the lane-reset status change of ``eco/lane_reset_status`` applied to a copy at build time. The change is in the deskew unit's status recording (Link control), and its layout is an ECO on release 1.1's final layout (ECO of release 1.2).

Units
-----

===============================  =====================  ===================  ==================================================================================================================
instance                         module                 clock                contents
===============================  =====================  ===================  ==================================================================================================================
``u_lane0`` .. ``u_lane3``       ``lane_receiver``      lane_clkN, core_clk  input register, marker search, 16 x 16-bit buffer in flip-flops, 5-bit Gray write and read pointers, synchronizers
``u_deskew``                     ``deskew``             core_clk             link state machine, release, read enable, pointer clearing, lane-to-sample mapping
``u_matrix``                     ``iq_matrix``          core_clk             2x2 matrix and DC offset for two samples, 8 multipliers, saturation
``u_rotator``                    ``rotator``            core_clk             complex multiply of two samples by cosine and sine, 8 multipliers, rounding, output register
``u_cordic0``, ``u_cordic1``     ``cordic``             core_clk             pipelined CORDIC, one per sample, off the sample path
``u_phase``                      ``phase_accumulator``  core_clk             increments, pair sum, wrapped 32-bit accumulator
``u_noise_source``               ``noise_source``       core_clk             frame timing, uniform generator, inverse-CDF table in two 512x32 SRAMs, interpolation
``g_stage[K].u_stage``           ``noise_stage``        core_clk, gated      serial 256-tap FIR, IIR corner, CIC interpolator, two 256x32 SRAMs
``u_registers``                  ``register_block``     reg_clk, core_clk    register port handshake, control and status registers, SRAM access bus
``u_capture_south``, ``_north``  ``capture_stage``      core_clk             one 144-bit register each, no reset
===============================  =====================  ===================  ==================================================================================================================

The noise stages are written ``u_stageK`` in this document. Their count is the parameter ``NOISE_STAGES`` (2 to 4). Kit cells named in the RTL stand only inside the wrappers ``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``clock_mux``, while ``synchronizer`` and ``reset_synchronizer`` hold the two-flop chains that the crossing checks look for.

Sample path
-----------

======  ============================================================  =========
cycle   stage                                                         unit
======  ============================================================  =========
1       elastic-buffer read into the deskew register                  deskew
2       lane-to-sample mapping, offset-binary conversion              deskew
3 to 4  matrix products (two-stage multipliers)                       iq_matrix
5       sums, rounding, DC offset, saturation                         iq_matrix
6 to 7  rotation products (two-stage multipliers)                     rotator
8       sums, rounding, saturation                                    rotator
9       output register driving ``sample_data`` and ``sample_valid``  rotator
======  ============================================================  =========

The read at core edge S + 1 loads cycle 1, so the first pair leaves after edge S + 9. The elastic-buffer read to output latency is 9 core cycles, against the limit of 12. A later pipeline change must keep it at or below 12 and change this document, the interface document and the DAC-side figure together.

Each pipeline stage carries a valid bit with reset. The data registers have no reset, and the output register forces ``sample_data`` to zero while its valid bit is low, so no unknown value reaches the port.

Time origin of the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_deskew`` raises ``release_pulse`` for one cycle, the cycle after edge S + 1, in which the deskew register holds pair 0. Call that cycle t = 0, and the cycle after edge S + 1 + t cycle t. ``link_running`` is high from cycle 0 while the link is RUNNING.

* ``u_noise_source`` and the stages count frames from ``release_pulse``. Stage 0 drives n0(t) and n1(t) on ``noise0`` and ``noise1`` during cycle t, from registers.
* ``u_phase`` takes the increments of cycle t and the CORDIC units turn them into cosine and sine, which must reach the rotator's product registers in cycle t + 20. There pair t + 16 sits in the matrix output register (cycle 5 of its path), so pair j is rotated by the phases of pair j - 16 as the interface document states. The 20 cycles are: pair-sum register, accumulator and phase register, CORDIC input register, 16 iteration registers, output register. Any change keeps the total at 20.
* Before the release the accumulator, the pair sum and the noise increments are held at zero, so the phases of pairs j < 16 are 0.

Phase accumulator
~~~~~~~~~~~~~~~~~

The pair sum P = inc0 + inc1 and the delayed D = inc0 are registered outside the loop. The loop is one registered 32-bit add, A <= A + P. In the same edge the phase register takes phi0 = A + D. phi1 = A + P is the accumulator's next value, so the accumulator itself serves as the phase register of sample 1, and both samples use increments of the same pair. The CORDIC units take bits 31:16 of phi0 and phi1. P, D, A and phi0 have no reset: they are cleared while ``link_running`` is low, which the deskew unit holds low during a core reset, and A is also cleared at the release.

The CORDIC keeps 18-bit x and y and a z that narrows with each iteration. The outputs never exceed 32767 in magnitude for any phase (the largest magnitude of x or y is 131,067), so the final saturation of the interface document never acts and is not built.

Lane receivers and link control
-------------------------------

Each lane receiver registers ``lane_dataN`` and ``lane_ctrlN`` at its lane clock. Marker search compares the registered word. Once the MARKER is seen, the next word is written into entry 0 and the write pointer advances by one Gray step per word. Every word after the MARKER is stored, control words and RESTART included, so writes stay continuous. One flip-flop drives ``run`` to all four lanes.

==========  ====================================================================================================================================================================================
lane state  behaviour
==========  ====================================================================================================================================================================================
STOPPED     Entered at lane reset and whenever the synchronized ``run`` is low. Writes nothing. Steps the write pointer forward one Gray code per lane cycle until it is 0, then raises ``ack``.
SEARCH      ``run`` high: ``ack`` low, compares each word with MARKER.
ALIGNED     Writes every word. ``aligned`` high. On RESTART goes to LOST. When the buffer is full, raises ``overflow`` and stops writing.
LOST        ``aligned`` low. Keeps writing while the buffer is not full, without reporting overflow, so that the core sees the loss before the buffer runs dry.
==========  ====================================================================================================================================================================================

The core side holds the read pointer, the read multiplexer and the synchronizers of the write pointer and of ``ack``, ``aligned`` and ``overflow``.

Link state machine (``u_deskew``):

=======  ==============================================================================================================================================================================================================================================================================================================================
state    behaviour
=======  ==============================================================================================================================================================================================================================================================================================================================
STOP     ``run`` low to every lane. For each lane, once its synchronized ``ack`` is high, steps its read pointer forward one Gray code per cycle until it is 0. When every lane has acknowledged and every read pointer is 0, waits 8 core cycles, so that the cleared pointers have passed the lanes' synchronizers, then goes to ARM.
ARM      ``run`` high. Waits until every ``ack`` is low, then goes to ARMED when every lane is aligned.
ARMED    Waits for the strobe. Accepts it when every buffer is not empty, else refuses it.
RUNNING  Reads one entry of every buffer per cycle.
=======  ==============================================================================================================================================================================================================================================================================================================================

From ARM, ARMED or RUNNING the machine returns to STOP when a lane's ``ack`` rises again (lane reset), when a lane is not aligned (RESTART or lane reset), when a lane reports overflow, or, in RUNNING, when a buffer is empty at a read. The cycle that leaves RUNNING takes the cause for the whole link: LOST for every lane that is not aligned or whose ``ack`` is high, otherwise OVERFLOW for the lanes that overflowed, otherwise UNDERFLOW for the empty lanes. The cause is recorded one cycle later, adding LOST for every lane that is seen not aligned or acknowledging in that cycle, and a lane so added clears the OVERFLOW and UNDERFLOW bits of the cause. An overflow that stops the link in ARM or ARMED records OVERFLOW for the lanes that overflowed, in a register of its own that joins the recorded cause in the same cycle, so the lanes that ARM has not yet aligned are never taken for lost. Release 1.4 records nothing for these exits. A core reset enters STOP. In ARM a lane that is not yet aligned is normal. ARM stops on an ``ack`` that rises again after all were seen low, on an overflow, and on a buffer that fills while its lane is not aligned (a lane that aligned and then received RESTART before the others aligned). The read is suppressed in the cycle in which a fault is seen, so the last pair read is the last good one. The settle wait is 8 consecutive cycles with every ``ack`` high and every read pointer at 0. A lane raises ``ack`` one lane cycle after its write pointer reaches 0, and leaves STOPPED only when ``run`` is high.

Each Gray pointer bus changes at most one bit per cycle of its source clock, outside the source's reset. Clearing by forward steps keeps this true, and the far side ignores the bus while the lane is stopped, so a reset jump of a pointer is never used.

A lane reset while RUNNING clears the lane's write pointer at once, a step of several bits at the core's pointer synchronizer, and clears the lane's ``aligned`` level in the same instant. Every level crosses through a two-flop synchronizer. A bit that changes near a core edge is taken by the first flop at that edge or, if metastability resolves the old way, at the next one, so bits that change together in the lane domain reach the core's logic at most one cycle apart, whatever the synchronizer's depth. The core can therefore see the buffer empty one cycle before ``aligned`` falls, and release 1.1, which recorded the cause in the cycle that left RUNNING, then reported UNDERFLOW[N] in place of LOST[N]. The property check of the link control (``make proof-released``) shows that case on the release 1.1 RTL. The one-cycle wait before the cause is recorded covers it, which the same check proves for release 1.2 by induction (``make proof``). It also proves, for both releases, that every word the core reads up to the stop was written by the lane and not read before, so the last pair read is the last good one. The wait cannot mistake the link's own stop for a loss, because the lanes answer the falling ``run`` through a synchronizer each way, two cycles in each direction, so ``aligned`` falls for that reason no earlier than four cycles after the stop.

Release window
~~~~~~~~~~~~~~

Lane k captures the MARKER at lane edge m_k = T0 + s_k + phi_k, with phase phi_k between 0 and 1 core cycle. Entry 0 is written at m_k + 2. The core's first synchronizer flop takes the new pointer at the first core edge after that, T0 + s_k + 3, or one edge later when the edges nearly coincide. The second flop follows one edge later, at T0 + s_k + 4 or + 5. The strobe sampled at S is acted on in the cycle after S, so the pointer must be visible by edge S:

    S >= T0 + max(s_k) + 5   (for every phase).

The first read at S + 1 moves the read pointer to 1. The earliest lane's first synchronizer flop takes it at its first edge after S + 1, which is S + 1 + phi_e, or one lane cycle later near coincidence, and the second flop one lane cycle after that. That lane writes entry 16 (the 17th word) at m_e + 18 and must see the read pointer at 1 before that edge:

    S + 2 + phi_e + 1 <= m_e + 18 = T0 + s_e + phi_e + 18,  so  S <= T0 + min(s_k) + 14   (for every phase).

With skews from 0 to 4 words the strobe window is S = T0 + 9 to T0 + 14, six core cycles. A simulation without metastability accepts one cycle more at each edge (T0 + max(s_k) + 4 to T0 + min(s_k) + 15, or + 14 when the edges coincide exactly), which the derivation keeps for the synchronizers' extra cycle. The nominal strobe is placed at T0 + 11, two cycles from the lower edge and three from the upper, and gives a marker-to-output latency of 11 + 9 = 20 core cycles.

Re-arm time
~~~~~~~~~~~

From a RESTART word received at lane edge r: the LOST state follows at r + 1, the core sees ``aligned`` low by r + 5 and drops ``run``, the lanes see ``run`` low by r + 9, step their write pointers to 0 in at most 31 lane cycles and raise ``ack``, which the core sees by r + 44. The core then steps each read pointer in at most 31 cycles (r + 75), waits 8 cycles and raises ``run`` (r + 84), which the lanes see by r + 87 and start searching. The specified gap of 128 words leaves 41 words of margin for skew, phase and the two metastability cycles. After a reset, the reset synchronizer adds 2 cycles to the same sequence.

Register port handshake
-----------------------

The register port crosses from ``reg_clk`` to ``core_clk`` with a four-phase handshake on levels, with address, write flag and write data held in flip-flops without reset.

* Register side. In IDLE, with the core seen ready and its busy and acknowledge levels seen low, a request from the port is taken: the address, write flag and data are loaded and ``request`` rises. When the synchronized ``core_ack`` is high, the read data (also held without reset in the core) is passed to ``reg_rdata`` with ``reg_ack`` for one cycle, ``request`` falls, and the side waits for ``core_ack`` low before IDLE.
* Core side. When the synchronized ``request`` rises and the core is ready, ``core_busy`` rises, the transfer is carried out on the held values, the read data is loaded, and ``core_ack`` rises. Both fall when ``request`` is seen low.
* Each side has a ready level, low during its reset and until the other side's levels have been seen idle after it. The register side restarts a request whose ``core_ack`` never came when it sees the core's ready level fall, and the core side accepts nothing while the register side is not ready.
* The holding flip-flops change only in IDLE with the core seen idle, so a reset of either side never presents the core with a mixed address or data. After a register-side reset, that side waits until the core's busy and acknowledge levels are seen low before it takes a new request.
* The register side's ready level falls only in its reset, so a transfer whose core side still waits for ``access_done`` while that level is seen low has been abandoned. A read is then dropped, and the core falls idle. ``access_drop`` tells the units while the level is low, and each noise stage drops a HISTORY read that waits for the clearing pass, so its answer never meets a later transfer. A write is answered within a few cycles and is carried out whole. Release 1.4 keeps the abandoned read until the pass ends.

The minimum reset lengths in the interface document (16 core cycles, 8 register cycles) are at least three cycles of the other side's clock plus the reset synchronizer, so every reset is seen by the other side before it ends.

SRAM access bus
~~~~~~~~~~~~~~~

The register block reaches the SRAMs over one core-clock access bus: ``access_valid`` (one-cycle pulse), ``access_write``, ``access_address`` and ``access_wdata``, held until the answer. Each unit with SRAMs registers the bus at its column, decodes its window, performs the port-0 access and answers with a one-cycle ``access_done`` and ``access_rdata``, which is zero in every other cycle. The register block answers itself for addresses outside every built window.

Phase-noise path
----------------

The noise source produces Gaussian samples on request. A draw of the uniform generator gives a 10-bit segment index and a 16-bit fraction. The index's top bit selects ``u_table_high`` or ``u_table_low``, the other nine bits the word. Each word holds a 16-bit base and a 16-bit slope, and the fraction interpolates inside the segment.

Frames are 512 core cycles long and start 256 cycles after the release, once the clearing pass has written zero into every history word through port 0. In each frame the source draws one sample for each due stage, in order of rising stage number. A due stage writes its sample into its history through port 0, then runs 256 multiply-accumulates, one per core cycle, reading history and coefficient through port 1, then applies the IIR corner and adds the output of the slower stage. At the end of the frame the interpolators step as the interface document defines. Stage 0's CIC runs every cycle and gives two increments per cycle. The other stages' CICs step once per frame of the stage below, so a stage lowers the lowest shaped offset by its ratio and leaves the sample rate alone.

Every stage takes its own Gaussian sample, so each stage adds noise below the band of the stage above it and removes nothing above it.

A stage's port-1 side and FIR registers run on a clock gated by ``clock_gate``, enabled during its active cycles. Port 0 runs on the ungated core clock, so register access never waits for an active window.

Memories
--------

================================================  =====================================  ==========================================================  =============
instance                                          macro                                  port 0 (read and write)                                     port 1 (read)
================================================  =====================================  ==========================================================  =============
``u_noise_source/u_table_low``, ``u_table_high``  ``sky130_sram_2kbyte_1rw1r_32x512_8``  register load and readback                                  source lookup
``u_stageK/u_history``                            ``sky130_sram_1kbyte_1rw1r_32x256_8``  clearing pass, history write (priority), register readback  FIR read
``u_stageK/u_coefficients``                       ``sky130_sram_1kbyte_1rw1r_32x256_8``  register load and readback                                  FIR read
================================================  =====================================  ==========================================================  =============

The macros give read data after the falling edge and have a typical-corner Liberty view only, so every SRAM output is registered next to the macro, and every figure that depends on SRAM timing is an estimate. A port-1 read and a port-0 write of the same word in one cycle return the written word through a bypass in the wrapper. Chip selects are held inactive while ``scan_en`` is high. The macros' 0.04 ns slew limit on address and mask pins is met by no kit cell. It is listed in the sign-off configuration as a macro-pin case, and the SDC's own limit applies there.

Clocks, resets and modes
------------------------

==============================  ============  ========  ====================================================================
clock                           source port   period    domain
==============================  ============  ========  ====================================================================
``core_clk``                    ``core_clk``  13.02 ns  deskew, datapath, noise path, capture stages, register core side
``lane_clk0`` .. ``lane_clk3``  own port      13.02 ns  lane receiver write side, timed as asynchronous to every other clock
``reg_clk``                     ``reg_clk``   20 ns     register port side, asynchronous
==============================  ============  ========  ====================================================================

Setup uncertainty is 0.4 ns and hold uncertainty 0.05 ns in both modes. Mode ``func`` holds ``test_mode`` and ``scan_en`` at 0. Mode ``shift`` holds ``test_mode`` at 1 and runs one test clock, entered at ``core_clk`` with a 50 ns period. The clock multiplexers ``u_lane_clock_muxN`` and ``u_reg_clock_mux`` then put the test clock onto the lane and register domains, and the former crossings become single-clock paths that must meet hold. ``scan_en`` is a timed input in ``shift``.

Crossings
---------

===========================================================================  =====================================  =======================
crossing                                                                     scheme                                 bound
===========================================================================  =====================================  =======================
Gray write pointer, lane to core, 5 bits per lane                            two-flop synchronizer                  6.5 ns, bit skew 1.0 ns
Gray read pointer, core to lane, 5 bits per lane                             two-flop synchronizer                  6.5 ns, bit skew 1.0 ns
buffer word, lane flip-flops to the deskew register                          qualified by the synchronized pointer  6.5 ns
``run``, core to lane, and ``ack``, ``aligned``, ``overflow``, lane to core  two-flop synchronizer                  6.5 ns
register request, acknowledge, busy and ready levels                         four-phase handshake, held data        6.5 ns
resets                                                                       reset synchronizer                     6.5 ns
===========================================================================  =====================================  =======================

Each bound is a ``set_max_delay`` with ``set_false_path -hold`` on the crossing alone. The eight Gray buses are reported by the project's own script at every corner of ``func``, with the constraints' derates, and judged at ss_100C_1v60. The delay of a bit runs from its launching clock pin to its first synchronizer flop at the late derate. The skew of a bus is the latest late arrival at its five first synchronizer flops less the earliest early arrival, both counted from the launching clock edge, less the common clock path of the two launch flops. The clock trees are judged the same way: insertion delay is the latest late clock arrival at a flip-flop, and skew the latest late arrival less the earliest early one, less the common path of the pair.

Size
----

The plan puts the block at about 36,000 cells with three noise stages. At three stages the synthesized netlist has 36,748 cells and the placed and repaired design about 40,400, which is the corrected planned size. Two or four stages would miss the eight SRAMs of the plan, so the stage count stays at three. The cell limit of the sign-off configuration, 72,000, is a ceiling at twice the planned size, because synthesis settings alone can move a cell count by half.

Floorplan
---------

Utilization is the area of standard cells, taps and macros over the core area, as the floorplan and the sign-off placement figure count it. The floorplan derives the core from the synthesized netlist: at 45% and an east-west to north-south ratio of 1.25, about 0.36 mm2 of cells, 0.05 mm2 of taps and 1.713 mm2 of macros give a core of about 4.73 mm2, 2,431 um by 1,945 um. The macros alone take 36% of it. Counting cells only against the area outside the macros would give a core in which the eight macros leave no room for the datapath, so that definition is not used.

The core is arranged in three bands.

==========  ============  =========================================================================================================================================================================================================
band        height        contents
==========  ============  =========================================================================================================================================================================================================
south       about 719 um  lane tiles at the west edge (lane 0 south), release logic east of them, the datapath, the accumulator, the CORDIC units and stage 0's full-rate CIC; the port-0 side of the lower macro row along its top
SRAM field  955 um        columns from west to east: the two inverse-CDF tables, the capture channel, stage 2, stage 1, stage 0; each column's two macros face a logic channel that holds the column's logic
north       about 271 um  register port beside the capture channel, the port-0 side of the upper macro row, ``u_capture_north`` at the channel's top
==========  ============  =========================================================================================================================================================================================================

The SRAM field row is 683 + 3 x 480 = 2,123 um of macros, a capture channel of 150 um and two gaps between stage columns. The gaps take what is left of the core width after edge margins of about 20 um, 59 um at the present cell area, and the floorplan stops if they would fall below 40 um. Each SRAM's top edge lies 0.8 um above a multiple of 6.9 um, which lines the macro pins up with the routing grid. The macros are placed flush with the field's edges so that no row shorter than the tap distance is left beside them, and rows under 30 um at the macro edges are removed.

The macro pins fix the orientations. Port 1 has its read data and clock on the macro's north face in R0, port 0 its data, mask and clock on the south face.

===============================  ===========  =======================  ===================================
row                              orientation  faces the logic channel  faces outward
===============================  ===========  =======================  ===================================
upper (table high, history)      MX           port 1 read data         port 0, reached from the north band
lower (table low, coefficients)  R0           port 1 read data         port 0, reached from the south band
===============================  ===========  =======================  ===================================

The capture channel runs north-south between the tables and stage 2, at the seam between the lane tiles and the rest of the datapath. It carries the 144 capture bits and the SRAM access bus vertically, and a partial placement blockage keeps its area for the capture stages and their repeaters. The gaps between stage columns carry soft blockages, so that global placement does not fill their mouths. The lane receivers are held in four fences at the west edge of the south band, the register port's reg_clk half in a fence in the north band beside the channel, and each capture stage in a fence within 90 um of its edge. Each read-pointer flop stands beside its lane's first synchronizer flop, with its other loads behind a buffer and the same delay cell ahead of the synchronizer in every bit. The delay cell keeps hold in test capture at the fast corner, where the lane flops are clocked after the core flops of their tile.

The core clock enters at the south edge under the gap between stages 2 and 1, near mid-width. The farthest sinks lie in the north corners, about 3,200 um of wire away, so the insertion delay at the slow corner is budgeted as 1.5 ns of trunk, 1.5 ns of distribution and 0.4 ns of clock gating against 3.5 ns. Each lane clock enters beside its tile and stays inside it, against 3.0 ns and 0.5 ns of skew.

The grid is met1 rails, met4 vertical straps and met5 horizontal straps, with the macros' vccd1 and vssd1 joined to ``VPWR`` and ``VGND`` from met5. Signals route on met1 to met4 only.

Scan
----

Scan flip-flops replace every flip-flop after the floorplan, and eight chains are stitched by location after the first global placement, with a lockup latch wherever a chain passes from one clock tree to another. Each chain starts and ends on a core_clk flip-flop, a synchronizer's first stage is always followed by its own second stage, and each ``scan_out`` bit is gated by ``test_mode``, so it is 0 in operation. ``scan_en`` gets its own buffer tree.

ECO of release 1.2
------------------

Release 1.2's layout is release 1.1's final layout with the lane-reset status change added in place, so that the outline, pins and abstract stay as released. The start is rebuilt by the frozen flow and must match the signed-off DEF by its SHA-256 digest. The new registers and the gates of their fan-in cones are taken from the patched copy's synthesis, 12 registers and 23 gates, and copied into the routed database. Their inputs come from existing registers by name, or from the nearest copy of such a register's output behind the start's buffers.

Each new register is a scan flip-flop that follows, in its scan chain, the status register whose output it takes over (``lost`` and ``lost_recorded``, for example), on that register's reset and scan enable, so the chains keep the rules of Scan and each grows by the new registers on it. It joins the core clock tree at the leaf buffer nearest to it, and the tree is otherwise unchanged. The status registers lie over about 0.53 mm, so the new nets are repaired for slew and load with every start cell and every unchanged net held. Each new cell goes into a stretch of a row that holds only filler, next to the cells that it drives, outside the units' regions. Only the filler under it is taken out, and the legalizer runs with every start cell locked. The changed nets alone are routed again, antennas are repaired, and filler is put back in what is left of the stretches. No power grid layer changes.

Spare cells of release 1.3
--------------------------

Release 1.3 is release 1.2's final layout with clusters of spare cells added in place. From 1.3 on, the base layers are those the chip tapes out with, and a later change is made on these spares in metal and via layers alone. The spares change no function, move no cell and leave the outline, pins and abstract as released.

The mix follows what the logic of release 1.2 uses. Logic cells here are the cells of the final netlist other than fill, taps, tie cells, antenna diodes, clock-tree cells and the buffers added by the layout's repairs: 37,084 cells. Counted by function, the logic uses each function in the cluster below mostly at the drive listed.

==========================  =========================  ==========================  =====================
function                    most used in the logic     cells of the function       per cluster
==========================  =========================  ==========================  =====================
inverter                    inv_1, 1,516               2,401                       2
NAND2                       nand2_1, 4,656             4,800                       2
NOR2                        nor2_1, 2,093              2,140                       2
AOI21                       a21oi_1, 1,221             1,256                       1
OAI21                       o21ai_0, 1,697             2,725                       1
2:1 mux                     mux2_2, 9                  16                          1
XOR2                        xor2_1, 1,911              1,916                       1
buffer                      buf_2, 1,495 of repairs    4,622 repair buffers        1
scan flop, no reset         sdfxtp_1, 5,750            6,052                       1
scan flop, async reset      sdfrtp_1, 980              1,036                       1
tie                         conb_1                                                 1
==========================  =========================  ==========================  =====================

The counts are from ``eco/spare_cells/plan.py`` on release 1.2's final DEF. Two inverters, NAND2 and NOR2 gates are kept because the common small change (an inverted enable, a gated term, one more input to a condition) takes them in pairs. XNOR2 is an XOR2 with an inverter, and the buffer is the strength that the slew and load repairs used most. The 2:1 mux is taken at the drive the logic uses, although synthesis builds most selections from AOI and OAI gates. A cluster is 13 spares and its tie cell, about 45 um of row.

The quantity is 59 clusters, 767 spares and 59 tie cells. The spares are 2.1% of the logic cells and 1.7% of the 44,626 cells of the routed layout other than fill and taps, inside the bounds of 1.5% and 3% on either count.

The clusters go where the logic is. The density of logic cells in 200 um squares (from the same script, south at the bottom) shows the south band, the logic channel across the SRAM field, the capture channel and the register port in the north band. The SRAM columns themselves hold none.

::

   y (um)  x:   0   200   400   600   800  1000  1200  1400  1600  1800  2000  2200  2400
   1800         0     0     0    84   127    41     0     0     0     0     0     0     0
   1600         2     0     0    17   209    58    50    28    16    83     2     0     2
   1400         0     0     0    29    54     0     2     0     0     3     0     0     0
   1200         4    88   572   230   872   761   544   876   749   487   472     0     6
   1000         5    73   379   119   528   268   349   459   587   199   355     0     2
    800         0     0     0   106    56     0     1     0     0     1     0     0     0
    600       458   249   422  1213  1429   436  1156   636    54    33    32    22     4
    400       777   450   861  2600  1567   995   900  2133   213     0     1     0     0
    200       763   397   140  1048  1140  1780  1018  1104   314    36     0     0     0
      0       694   334     1    90   885   742     0     2     0     0     0     0     0

Every logic cell must have a complete cluster within 200 um, Manhattan, from the cell's centre to the centre of the cluster's bounding box. A change of a few gates then adds at most about 0.4 mm of route from the cell it mends. The script first puts a cluster as near the centre of each lane tile and of the register port's region as there is room, then covers the logic cells greedily at 180 um. A cluster's cells must lie within a square of 40 um, so its centre stays within 20 um of its target and the bound holds. Where the logic is dense, 32 cells had no such room within reach, and two clusters of up to 71 um cover them. Clusters that the others make unnecessary are then removed, the last placed first, which took the count from 72 to 59 and left every logic cell within 198.8 um. Lane tiles 0, 1 and 2 hold one cluster each (lane 0's in its south-west corner), lane 3 two and the register port's region two. Every cluster inside a lane tile or the register port's region joins that region's group, so that a change to lane or reg_clk logic stays in its domain and beside its tree. No cluster is placed in the capture stages' regions.

No spare lies over an SRAM or inside the 10 um halo around one. The capture channel holds logic (noise-source, stage and register logic beside the capture repeaters) that lies more than 200 um from any place outside it, so clusters do stand in the channel, seven of them along its length from the south band to the north band. Each keeps within 40 um of the channel's west or east side, so that none lies across it and the middle 70 um stay free for the capture bus and its repeaters.

Every spare input is tied to the LO output of its cluster's own ``conb_1``. No spare input is on a rail or left floating, and every spare output is left unconnected. A 0 on every input keeps each gate's output steady. The flip-flop with reset is held in reset (``RESET_B`` at 0), and both flip-flops have ``D``, ``SCD`` and ``SCE`` at 0, so no spare can toggle and none is on a scan chain.

The spare flip-flops' clocks are tied as well, not put on a leaf of the nearest tree. A tied clock adds no load to the trees, so their skew and the frozen clock tree stay as released, and the 118 spare flip-flops draw no clock power. The cost falls on the later change. A metal-only change that uses a spare flip-flop must cut its clock from the tie and route it from the nearest leaf buffer of its domain, a new sink on that leaf. A spare without reset keeps an unknown state in simulation while its clock is tied. It drives nothing, so the unknown goes nowhere.

Spares and their tie cells carry ``dont_touch`` in the database, so that no repair step uses, sizes or removes them.

Spares are counted apart from the logic in every cell figure of the documents. The planned size of about 36,000 cells, corrected to 40,400 placed, is a figure of the logic, and spares neither add to it nor come out of it. The sign-off command's own cell figures count every cell, spares included.

ECO of release 1.3
------------------

The start is release 1.2's final database, rebuilt by make from committed files and checked against the signed-off DEF's digest. The positions come from ``eco/spare_cells/spares.tsv``, written by ``plan.py`` from that DEF. The planner takes only stretches of rows that hold filler, keeps the tie cell's padding of one site on each side, and never takes a place under a routed met1 wire, because the flip-flops carry met1 of their own and every spare's pins must be reached from met1. The filler in the tie cell's padding is taken out too, or the legalizer moves the tie cell. The ECO script finds the filler under each spare by query and stops if anything else is there. It removes that filler alone, places the spares, and runs the legalizer with every start cell locked. It then routes the 59 tie nets by incremental global and detailed routing of those nets only, repairs antennas and puts filler back. No power grid layer changes.

The estimate for the change was set before the first ECO run.

==================  ========  ========================================================================================
figure              bound     basis
==================  ========  ========================================================================================
``cells_moved``     0         every start cell is locked
``cells_removed``   0         only filler is taken out
``cells_added``     990       897 spares and 69 tie cells, and up to 24 antenna diodes on rerouted nets
``nets_rerouted``   450       69 tie nets, the 189 nets whose met1 crosses a spare's place in the start layout, and as many again for neighbours that the router moves
==================  ========  ========================================================================================

The bounds were set for the first plan, of 69 clusters whose places avoided routed met1 only where there was a choice. Its first ECO run rerouted 812 nets, because the router rips up and reroutes every neighbour of a spare whose pins or met1 meet an existing wire. The plan above is the revised one, with places under routed met1 excluded. It adds 826 cells and should reroute little more than its 59 tie nets. The bounds stand as first set.

Metal-only change of release 1.4
--------------------------------

Release 1.4 is release 1.3's final layout with the ID register's revision field set by a change in metal and via layers alone. Every cell of release 1.3, filler included, keeps its master, place and orientation. Spare pins are taken off their tie net and connected, and only the nets whose pins changed are routed again.

The revision field
~~~~~~~~~~~~~~~~~~

ID bits 7:4 are the revision field. It reads 0 on releases 1.0 to 1.3, and each metal-only change gives it a value that no earlier release read. Bits 31:8 (``0x495101``) and 3:0 (S, the number of noise stages) keep their meaning. Release 1.4 sets bit 7, so the field reads 8 and ID reads ``0x49510183``.

Bit 7 is taken in place of bit 4 (value 1) because it is the cheapest bit of the field in spares. The select of the ID read exists in release 1.3's netlist only in the register block's read multiplexer, near x 847 um, y 691 um. Bits 6 and 7 carry their read data through that place in inverted form, where one spare gate can add the select. Bits 4 and 5 merge their read data about 500 um further north-east, so the select would have to be carried there by a repeater from a second cluster. Bit 7 leaves the shorter new route of the two.

Logic of the change
~~~~~~~~~~~~~~~~~~~

``eco/id_revision/query.py`` finds the select in release 1.3's final netlist. It simulates the fan-in cones of the 32 read-data registers on random register states and names every net that equals a decode of the ID address:

=============  ===============================  ==================================================  =====
net            function                         driver                                              loads
=============  ===============================  ==================================================  =====
``_01141_``    not (executing and address 0)    ``_33106_``, or2_1, at (847.3, 690.9)               7
``_00963_``    not address 0                    ``_32928_``, nand2_1, at (846.9, 701.8)             3
``net1967``    not executing                    ``load_slew1967``, buf_4, at (915.9, 701.8)         16
=============  ===============================  ==================================================  =====

The last row is the other input of ``_33106_``. Read data bit 7 reaches ``u_registers.read_data[7]`` through ``_33104_`` (o21ai_0), which loads the register from its A2 input, inverted, unless the register holds. A2 is ``net3126``, driven by ``load_slew3126`` (buf_4, at 832.6, 674.6) from ``net4180``, which carries the inverted read data of bit 7 from ``load_slew4179`` (buf_1, at 827.1, 671.8).

The change puts the spares between ``net4180`` and ``load_slew3126``. The inverted read data becomes ``not (data or (executing and address 0))``, which is exactly the patched RTL's next state of the register in every state:

=========================  ===========  =====  ===================  ======================
spare                      cell         pin    taken from           connected to
=========================  ===========  =====  ===================  ======================
``spare_c07_o21ai_0_0``    o21ai_0      A1     ``spare_c07_lo``     ``net1967``
``spare_c07_o21ai_0_0``    o21ai_0      A2     ``spare_c07_lo``     ``_00963_``
``spare_c07_o21ai_0_0``    o21ai_0      B1     ``spare_c07_lo``     ``net4180``
``spare_c07_o21ai_0_0``    o21ai_0      Y      open                 ``id_revision_read``
``spare_c07_inv_1_0``      inv_1        A      ``spare_c07_lo``     ``id_revision_read``
``spare_c07_inv_1_0``      inv_1        Y      open                 ``id_revision_read_n``
=========================  ===========  =====  ===================  ======================

``load_slew3126`` pin A moves from ``net4180`` to ``id_revision_read_n``. These two tables are ``eco/id_revision/spares_used.tsv`` and ``loads.tsv``, which the ECO script reads.

The select is taken from the inputs of ``_33106_`` and not from ``_01141_`` itself. Cluster c07 is the nearest to the read multiplexer, its centre 131 um from ``_33106_``, and the or2_1 could not drive the extra wire: with a 2:1 mux of c07 on ``_01141_``, a trial run gave ``_01141_`` a slew of 0.86 ns at ss_100C_1v60 against the limit of 0.75 ns. ``net1967`` is driven by a buf_4, and the nand2_1 of ``_00963_`` had 0.012 pF of load. The o21ai_0 drives only the inverter beside it, and the inverter drives the route back to ``load_slew3126``.

The clusters nearest to the select, by the distance of their centres from ``_33106_``, are c07 (131 um), c58 (239 um), c19 (242 um) and c28 (317 um) (``make revision-query``, which runs ``query.py`` on the rebuilt release 1.3). Any of them becomes incomplete once a spare is used. With c07 taken, the largest distance from a logic cell to a complete cluster is 268.4 um, and 633 logic cells lie more than 200 um from one (c58 would have left 249.4 um and 51 cells, c19 350.3 um and 277 cells, c28 229.8 um and 21 cells). c07 is used for the shortest new routes, about 150 um for each of ``net1967``, ``_00963_`` and ``net4180`` and 130 um back to ``load_slew3126``. The spare check lists the cells that are left beyond 200 um.

Routes and masks
~~~~~~~~~~~~~~~~

The script takes the pins off the tie net and connects them by query, as in the tables. ``spare_c07_lo`` and ``net4180`` lose a pin, so their wires are removed and they are routed again whole. ``net1967`` and ``_00963_`` keep their wires and gain a branch, and the two new nets are routed. Routing is incremental global routing of those nets and detailed routing on met1 to met4. An antenna diode is a base-layer change, so antennas are cured by metal jumpers alone. The script stops if an antenna violation is left, or if any cell differs from the start in master, place, orientation or placement status.

A metal-only change may touch these GDS layers of the kit: mcon, met1, via, met2, via2, met3, via3 and met4. Nothing below mcon (wells, diffusion, tap, poly, implants, licon1, li1) may change, and neither via4 nor met5, which carry the power grid. The project's mask list compares the GDS of releases 1.3 and 1.4 layer by layer and fails if any other layer differs.

Estimate
~~~~~~~~

==================  ========  ========================================================================================
figure              bound     basis
==================  ========  ========================================================================================
``cells_added``     0         a metal-only change
``cells_removed``   0         a metal-only change
``cells_moved``     0         a metal-only change
``cells_resized``   0         a metal-only change
``nets_rerouted``   400       6 touched nets, and the neighbours that the router moves in the read multiplexer's region
==================  ========  ========================================================================================

The first bound for ``nets_rerouted`` was 30, for 4 touched nets and a few neighbours, written into the sign-off configuration before the first trial of the ECO script. The trials then rerouted 307 nets for the change above, and 415 to 450 with other router settings. Partial trials showed where they come from: the connections inside c07 alone rerouted 2 nets, the two taps of the select 119, and the cut of the read data between ``net4180`` and ``load_slew3126`` 251. The router rips up and reroutes the neighbours of every new pin access and branch in the read multiplexer, whose met1 and met2 are among the densest of the block. No place for these connections lies outside that region, because the select and the read data exist only there. The bound was raised to 400 after those trials, and the change was not altered to meet it.

92.16 MHz grade (release 2.0)
-----------------------------

Release 2.0 is release 1.4's function at a faster clock, laid out again in release 1.4's slot. ``core_clk`` and the four lane clocks run at 92.16 MHz (10.85 ns), and each lane still carries two complex samples per core cycle, so the DAC sees 184.32 MS/s. Registers, ID (``0x49510183``), latencies and the register port are release 1.4's, and release 1.4's testbench judges the grade. Every layer may change, but the outline, the die and every signal and supply pin keep release 1.4's shapes.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

=====================================  ============  ============  =========================================================
item                                   release 1.4   grade         note
=====================================  ============  ============  =========================================================
``core_clk``, ``lane_clk0`` to 3       13.02 ns      10.85 ns      uncertainty 0.4 ns setup, 0.05 ns hold
``reg_clk``                            20 ns         20 ns
``test_clk`` (shift)                   50 ns         50 ns         every clock in shift mode
lane inputs                            5.2 ns        5.2 ns        input delay from the lane clock
``sample_*``                           5.9 ns        5.9 ns        output delay
register port, each way                10 ns         10 ns
capture bus, each way                  6.5 ns        6.5 ns
``release_strobe``, scan ports (func)  6.51 ns       6.51 ns       half of release 1.4's period, kept in ns
crossings (``set_max_delay``)          6.5 ns        6.5 ns        Gray bit skew 1.0 ns
SRAM power for IR                      5 mW each     6.0 mW each   scaled with the clock
=====================================  ============  ============  =========================================================

The logic around the block keeps its delays, so every port budget stays in ns. The release strobe's input delay and the test ports' delays in the functional mode, which release 1.4 set as half the core period, stay at 6.51 ns (``constraints/grade_92m/iqi_func.sdc``). The grade's constraints lie in their own folder, outside the names that collect release 1.1's hand-off modes.

A register-to-register path at the slow corner has 10.85 ns less 0.4 ns of uncertainty, the capturing flop's setup time (about 0.15 to 0.3 ns for sdfxtp at ss_100C_1v60) and the 5% late derate on cells and nets. With the trees within 0.6 ns of skew that leaves about 9.5 ns of logic and wire in the worst case, against about 11.5 ns in release 1.4.

First look
~~~~~~~~~~

Release 1.4's final layout was timed with the grade's constraints and release 1.4's sign-off parasitics (``make grade-look``), setup at ss_100C_1v60 in both modes and hold at ff_n40C_1v95. 56 functional endpoints fail at the slow corner, all register-to-register paths on ``core_clk``, and shift mode and hold are unchanged, since the test clock and the hold checks do not depend on the core period.

=======================  =======  =============  ===========  =========================================================================
path class               failing  within 0.5 ns  worst slack  worst path
=======================  =======  =============  ===========  =========================================================================
matrix multipliers       17       64             -0.554 ns    ``u_registers.gain_qq[2]`` to ``u_matrix.partial_high[0][3][20]``
rotator multipliers      29       100            -0.532 ns    ``u_matrix.pair_out[18]`` to ``g_sample[0].g_product[1].partial_low[23]``
noise-stage multipliers  8        16             -0.352 ns    ``g_stage[2]`` ``u_coefficients.read_data1[11]`` to ``partial_high[21]``
noise cascade            2        41             -0.236 ns    ``g_stage[0]`` ``stage_sum[1]`` to ``comb_output[16]``
phase accumulator        0        3              +0.053 ns    ``u_registers.noise_shift[2]`` to ``u_phase.first_increment[30]``
matrix sums and offsets  0        8              +0.143 ns    ``u_matrix.product[1][0][1]`` to ``u_matrix.pair_out[46]``
register read path       0        1              +0.247 ns    ``u_registers.access_address[11]`` to ``read_data[7]``
CORDIC                   0        4              +0.375 ns    ``u_cordic0`` ``g_residual[3]`` to ``g_residual[4]``
noise source             0        1              +0.432 ns    ``u_noise_source.partial_low[10]`` to ``sample_sum[16]``
rotator sums             0        0              +0.602 ns
other classes            0        0              over 1.0 ns  capture bus, sample outputs, lane inputs, crossings, clock gating
=======================  =======  =============  ===========  =========================================================================

The failing paths are the multiply stages. Each product is split into low and high partial sums, which are registered and added in the next stage. In the worst path the gain register (sdfrtp_4, fanout 9) launches at 2.74 ns of clock latency, takes 1.16 ns to its output, and 22 cells follow (full adders, OAI and XNOR gates and repair buffers) for 9.41 ns to the partial-sum register. Release 1.4's netlist was synthesized for 13.02 ns, so these adder trees were built for a longer cycle. The noise-stage paths start at the coefficient register behind the SRAM (``read_data1``), not at the SRAM pin, so they are multiplier paths too. The capture bus, the sample outputs and the lane inputs keep their budgets in ns and pass with over 1 ns to spare on release 1.4's layout.

Fixes by class:

* Multipliers (matrix, rotator, noise stage) and the noise cascade: synthesis against the grade's 10.85 ns clocks, so that the partial sums are built as faster adder trees with larger drives, and repair at placement and after the clock tree against 10.85 ns. No RTL change is planned, because the fix from synthesis is about 5% of the period, and the split of each product already gives the next stage its own cycle.
* Synthesis margin: release 1.1's margin of 2.5 ns added to the uncertainty would make synthesis grow the netlist past the floorplan band (see Floorplan below), so the grade uses 2.0 ns, and the placed design is the judge.
* Register read path, phase accumulator, CORDIC: under 0.5 ns of slack on release 1.4's layout, met by the same synthesis and repair.
* Clock tree: the core tree's skew of up to 0.42 ns in release 1.4 is spent on every multiplier path. The tree keeps release 1.4's settings (leaves of 16 registers, 0.3 ns skew bound), and the clock tree check holds it to 0.6 ns of skew and 3.5 ns of insertion at the slow corner with OCV. (The closure later needed balancing in the ECO stage, see Clock trees, hold and scan.)
* Floorplan: no macro or channel moves, because no failing class starts or ends at an SRAM pin or crosses the SRAM field.

Floorplan
~~~~~~~~~

The grade takes release 1.4's core (2,430.64 x 1,944.80 um, from 13.8, 10.88 um) and die (2,458.24 x 1,966.56 um) as settings, so the macros, channels, bands, regions and power grid come out where release 1.4 had them. The pins are placed from ``grade_92m/pins.tsv``, a table of release 1.4's pin shapes that ``scripts/pin_table.py`` writes from release 1.4's final DEF. ``make grade-pins`` writes the table again from the rebuilt release 1.4 and compares it, and the floorplan check compares every pin shape of the grade's layout with it.

The floorplan check keeps its band, 45% +- 0.5% utilization at sizing in that core. Release 1.1's netlist had 363,914 um2 of cells at 45.0%, so the grade's synthesized cells may take up to about 387,500 um2, 6.5% more. With a synthesis margin of 2.5 ns the grade's netlist took 389,206 um2 (45.53%), with 2.0 ns 377,795 um2 (45.28%). The rest of the closure comes from repair in the layout, which the check reports as placed utilization.

Clock trees, hold and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in release 1.4: the core tree aims at 0.18 ns slew, the lane and register trees at 0.16 ns, with leaves of at most 16 registers and a skew bound of 0.3 ns. The limits are 0.6 ns of skew and 3.5 ns of insertion delay for ``core_clk``, and 0.5 ns and 3.0 ns for each lane clock, at ss_100C_1v60 with OCV (the constraints' 5% derates).

At 10.85 ns the tree builder spends skew on the data paths, and the first grade tree had 0.660 ns of skew at 3.143 ns of insertion. A tighter skew bound met the skew but took insertion to 3.55 ns, so the grade keeps the bound and balances the core tree in the ECO stage. The tree may not use low-power clock inverters (``clkinvlp``), a clock driver whose pin reads over 0.22 ns of slew at the slow corner (about 0.13 ns at the typical one, against the 0.15 ns limit there) takes the next size, and every core-tree leaf whose registers come more than 0.62 ns, before the common-path credit, ahead of the latest register gets a ``clkbuf_2`` ahead of it (about 0.16 ns). The tree of the layout with the mend has 11 such buffers, 3.036 ns of insertion and 0.556 ns of skew (the first layout: 37, 3.134 ns and 0.540 ns). Hold is repaired at ff_n40C_1v95 with a 0.1 ns margin in both modes. Scan keeps eight chains stitched by location, with lockup latches where a chain passes between trees, and shift at 20 MHz (50 ns) with port budgets of 40% of the test period.

Spares
~~~~~~

Spares are designed in by release 1.3's rules: 1.5% to 3% of the logic cells in complete clusters, every logic cell within 200 um of a complete cluster, a cluster in each lane tile and at the register port, inputs and clocks tied, spare flops off the chains, none in a halo or across the capture channel. Release 1.3's planner and ECO step place them on the grade's final layout (``make grade-layout``), and the spare check judges the result.

Power and IR
~~~~~~~~~~~~

Power is taken from the workload test at 10.85 ns, which the sign-off command runs at the first clock's period. The IR check counts each SRAM at 6.0 mW, release 1.4's 5 mW scaled with the clock, against 3% drop on each rail. The power grid is release 1.4's.

Four-stage derivative (release 3.0)
-----------------------------------

Release 3.0 is release 1.4 with a fourth noise stage (``NOISE_STAGES = 4``), the top of the range that the plan allows, for a generator model with lower close-in phase noise. It is taped out in another ASIC, so it has an outline of its own. The sample rate, ports and their names, the register map of stages 0 to 2, the latencies (elastic-buffer read to output exactly 9 core cycles, marker to sample 20), the clocks, the port budgets in ns, the two modes and the three corners are release 1.4's, and so are its constraints of both modes (``constraints/iqi_func.sdc`` and ``iqi_shift.sdc``), which name no stage.

What changes
~~~~~~~~~~~~

==========================  ==============================  ==============================================================
item                        release 1.4                     release 3.0
==========================  ==============================  ==============================================================
noise stages                3                               4
SRAMs                       8 (2 tables, 3 stage pairs)     10 (2 tables, 4 stage pairs)
ID                          ``0x49510183``                  ``0x49510184`` (revision field 8 kept, stage count 4)
stage windows               ``0x800`` to ``0xDFF``          ``0x800`` to ``0xFFF``, stage 3 at ``0xE00`` to ``0xFFF``
register ``STAGE_3``        none                            ``0x013``, as ``STAGE_1`` and ``STAGE_2``
frame counter               8 bits                          12 bits
lowest shaped offset        P(2) = R(1) R(2) frames         P(3) = R(1) R(2) R(3) frames
==========================  ==============================  ==============================================================

The RTL is release 1.4's patched copy with the parameter's default set to 4 (``four_stage/rtl.patch``). The register decode, the windows, the ID and the frame counter already follow the parameter, and no fault showed at four stages. A stage's CIC steps once per frame of the stage below, so stage 3 lowers the lowest shaped offset by its ratio R(3) = 2 to 16. Frames are 512 core cycles, 150 kHz at 76.8 MHz. With every RATIO at its reset value (R = 16) the slowest stage is due every 4,096 frames (36.6 Hz) against every 256 frames (586 Hz) in release 1.4.

Size
~~~~

The four-stage copy synthesizes to 39,482 cells besides the ten macros (release 1.4's copy 36,636), 392,787 um2 of cells against 363,914 um2, and 7,659 flip-flops against 7,105. The first placed design of the committed floorplan has 43,803 cells against a planned size of about 43,000 (release 1.4's corrected 40,400 and one stage's 2,600), which is 1.9% over, so the derivative's planned size is corrected to 43,800 placed cells. The final layout has 47,571 cells in the sign-off count, spares included, taps and fill left out.

The sign-off configuration's ``cells`` of 77,000 is read by the sign-off command as the planned size, and it lets the synthesized logic cells reach 1.5 times that, 115,500. It therefore bounds only a runaway netlist, as release 1.4's 72,000 does, and the placed count above is the size the floorplan was planned for.

Outline
~~~~~~~

The outline follows release 1.0's rule, a core 1.25 times as wide as tall at 45% utilization at sizing, with cells, taps and macros counted against the whole core. 0.393 mm2 of cells, 2.095 mm2 of macros (two tables of 683.1 x 416.54 um and eight stage SRAMs of 479.78 x 397.5 um) and taps at one per 28 um of row give a core of 2,659.72 x 2,129.76 um and, with release 1.4's margins of 13.8 and 10.88 um, a die of 2,687.32 x 2,151.52 um (5.782 mm2, ratio 1.249), inside the goal of 5.62 to 5.96 mm2. The mended copy's cells take 0.392 mm2, so the release laid out with the mend has a core of 2,659.26 x 2,129.76 um and a die of 2,686.86 x 2,151.52 um (5.781 mm2).

Floorplan
~~~~~~~~~

Release 1.4's single row of macro columns does not fit: 683 um of tables, four 480 um stage columns, the 150 um capture channel, three gaps of at least 40 um and about 40 um of margins make 2,913 um against a core 2,660 um wide. The field therefore holds the four stage columns alone, stage 3 (the slowest) in the west and stage 0 in the east beside the accumulator and stage 0's full-rate CIC, and the two tables stand side by side in the north band. The capture channel crosses the field north-south at the seam between the lane tiles and the datapath.

=========  ==========================  =====================================================================================================================================
band       height                      contents
=========  ==========================  =====================================================================================================================================
north      about 709 um                the tables at the east end, each with a 60 um gap east of it, the register port west of them, the port-0 side of the upper stage row, ``u_capture_north``
field      915 um                      capture channel (150 um), stage 3, stage 2, stage 1, stage 0, with gaps of 70.6 um, each column's two SRAMs facing its 120 um logic channel
south      496 um                      four lane tiles at the west edge (358.8 x 124.0 um each, lane 0 south), the datapath, the accumulator, the CORDIC units, stage 0's CIC
=========  ==========================  =====================================================================================================================================

The floorplan script derives the band heights from the macros. The tables' tops lie 42 um below the core's top edge (20 um of edge margin and 20 um for their port-1 wires, snapped down to the SRAM grid), and the field's top lies 250 um below the tables for the port-0 side of the upper row, the register port and the noise source. The field is two stage SRAMs and a 120 um logic channel high, and the south band takes the rest. The lane tiles keep release 1.4's area, 250 um by a quarter of its 711.7 um south band (44,483 um2), so their width comes from the south band's height. The field starts at the channel, and the stage gaps take the width that the field leaves over. The scripts find the tables and the stage columns by instance name for two to four stages, and the single-row field stays the default, so releases 1.1 to 1.4 and 2.0 build to their digests.

The tables are placed in R0, so port 0 (register access) faces the strip below them, and port 1 (the source's lookup) faces the core's top edge and the gap east of each table. The stage columns keep release 1.4's orientations (upper row MX, lower row R0). Every SRAM's top edge lies 0.8 um above a multiple of 6.9 um.

Two arrangements were taken through placement and global routing before the choice, each with its width and height worked out first (runs/ record 19):

==============================  ======================  ===============  ======================  ==============================
figure (flow's own timing)      A: tables east          B: tables west   A, gaps of 70.6 um      A, register port at the tables
==============================  ======================  ===============  ======================  ==============================
placed setup slack at ss        -1.29 ns                +0.23 ns         -0.74 ns                +0.67 ns
worst placed path               reset to register port  reset to lane 1  reset to register port  reset to register port
global-route edges at capacity  229                     803              11                      8
longest stage-to-stage net      1,029 um                1,616 um         not measured            not measured
longest table port-1 net        620 um                  1,098 um         not measured            not measured
core tree at the tree step      2.89 to 3.08 ns         2.76 to 3.23 ns  not recorded            3.00 to 3.10 ns
==============================  ======================  ===============  ======================  ==============================

Arrangement B lengthened the tables' port-1 nets to 1,098 um and the stage-to-stage nets to 1,616 um and spread congestion into the south band, so A was kept. Its congestion lay in the gaps between stage columns at the bottom edge of the upper row, where the stage logic of the logic channel reaches the north band, so the gaps took the field's leftover width. Its worst placed path ran from ``core_rst_n``, under the gap between stages 2 and 1, to the register port beside the channel, about 2,800 um away, so the register port moved beside the tables, about 350 um nearer. None of the arrangements overflowed at the lane tiles' east edge.

Clock trees, hold and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The core clock enters at the south edge under the gap between stages 2 and 1 (x 1,586 um), near mid-width, and the pin script finds that gap by stage number. The farthest sinks are the north corners, about 8% farther than in release 1.4, so the insertion delay at the slow corner with OCV is budgeted as 1.6 ns of trunk (1.5 ns in release 1.4), 1.5 ns of distribution and 0.4 ns of clock gating against 3.5 ns, with 0.6 ns of skew. It keeps release 1.4's settings (core slew aim 0.18 ns, leaves of 16 registers, skew bound 0.3 ns). With every buffer and inverter of the kit the tree step gave 3.00 to 3.10 ns before routing, and the clock-tree check 3.540 ns of insertion and 0.587 ns of skew on the routed layout, over the limit. Its latest branch ran through ten levels, one of them an ``inv_2`` at a fanout of one (0.26 ns) and others small buffers on long nets. Without ``inv_1``, ``inv_2``, ``buf_1``, ``buf_2``, ``clkbuf_1``, ``clkinv_1`` and the low-power clock inverters the tree step gave 2.47 to 2.59 ns, and the routed layout 3.153 ns of insertion but 0.793 ns of skew: a ``buf_4`` on a long level-5 net (0.14 pF) put 0.60 ns of slew on two branches of stage 3, whose registers came 0.6 ns after the earliest ones. The tree therefore takes only buffers and inverters of size 8 and up, and the clock-tree check gives 3.368 ns and 0.587 ns on the routed layout before spares. A skew bound of 0.2 ns took the tree step to 3.51 to 3.64 ns, and a slew aim of 0.20 ns or forbidding skew on purpose gave no better tree step. On the mended copy the same tree had 0.619 ns of skew, so, as in release 2.0, every core-tree leaf whose registers come more than 0.62 ns, before the common-path credit, ahead of the latest register gets a ``clkbuf_2`` ahead of it in the ECO stage. The released tree has 157 such buffers, 3.364 ns of insertion and 0.541 ns of skew. Each lane clock enters beside its tile, against 3.0 ns and 0.5 ns.

The lane tiles are wider than release 1.4's (359 against 250 um). Clock buffers join no fence, so legalizing put the lane trees' leaves at the tiles' east edges, up to 250 um from their registers, and 146 of lane 0's clock pins read up to 0.28 ns of slew at the slow corner (0.17 ns at the typical one, against 0.15 ns). With ``fence_clock_buffers``, a clock buffer whose loads all lie in one fence joins it and moves to the centre of its loads before legalizing, leaves first. As in release 2.0, a clock driver whose pin reads over 0.22 ns at the slow corner takes the next size in the ECO stage.

Hold is repaired at ff_n40C_1v95 with a 0.1 ns margin in both modes. Scan keeps eight chains stitched by location, lockup latches where a chain passes between trees, and shift at 20 MHz (50 ns) with port budgets of 40% of the test period.

Spares
~~~~~~

Spares follow release 1.3's rules, with one cluster more in the logic channel of stage 3's column (``--stage-column 3`` for the planner and the spare check). The planner takes places under routed met1 only in a last pass, and only where logic would otherwise lie beyond 200 um of every cluster. On the released layout that pass placed one cluster (c61, 14 cells under the met1 of 27 nets), and the plan has 806 spares in 62 clusters, 2.03% of the logic cells, with every logic cell within 199.9 um of a complete cluster and clusters c05 and c20 in stage 3's channel.

Antennas
~~~~~~~~

OpenROAD's antenna check, which sign-off runs, counts only the met4 above an SRAM's met4 input pin, where the layout tool's check counts the whole net with its lower metals and diodes. A met4 stub of about 19 um on an SRAM input therefore passes the flow and breaks the side-area limit of 400 at sign-off. After the spares are in, the derivative's flow runs OpenROAD's check, puts a ``buf_2`` 5 um outside the macro beside each pin that it names, routes the cut nets again and runs the check once more, which must name no pin (``flow/antenna_pins.tcl``, ``flow/antenna_eco.tcl``).

Power and IR
~~~~~~~~~~~~

Power is taken from the workload test at 13.02 ns. The IR check counts each of the ten SRAMs at 5 mW against 3% drop on each rail, on release 1.4's grid of met1 rails, met4 and met5 straps over the new outline.

Low-power revision (release 4.0)
--------------------------------

Release 4.0 is release 1.4's function at lower power, laid out again in release 1.4's slot of the ASIC. Its ports, registers, ID (``0x49510183``), latencies in cycles, clocks, modes, port budgets and constraints of both modes (``constraints/iqi_func.sdc`` and ``iqi_shift.sdc``) are release 1.4's, and release 1.4's testbench with the patches of releases 1.2 and 1.4 judges it unchanged. The goal is a sustained-workload power of at most 105.0 mW at 13.02 ns (sign-off ``power`` at tt_025C_1v80), 14% under release 1.4's 122.7 mW. The sign-off figure adds 5 mW for each of the eight SRAMs to what the views give, so the goal asks for 65 mW or less from the rest, against release 1.4's 82.7 mW. The RTL is release 1.4's mended copy with ``low_power/rtl.patch``. The layout starts from synthesis of release 1.4's patched copy with that patch and the revision's settings (``low_power/settings.tcl``), and takes the mend by an ECO at the end (Mend by ECO).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The sign-off command writes each instance's power for the workload's steady window (``power/instances.tsv``), and ``scripts/power_table.py`` sums it by unit and by group (``make power-table POWER_RUN=FOLDER``). A cell that synthesis named without hierarchy is given to the unit that most of its loads belong to, else most of its drivers. The figures below are release 1.4's rebuilt layout (DEF ``a3e3f9f5``, run 57) and the revision's layout before and after power recovery (run 58, DEF ``25a20d53``, and run 63, DEF ``7ac3dfd2``, runs/ record 20). The unit rows are the file's sum, without the 5 mW for each SRAM.

==============================  ===========  ===========  ===========
group (mW)                      release 1.4  run 58       run 63
==============================  ===========  ===========  ===========
clock                           13.847       13.509       13.521
sequential                      26.888       23.530       23.400
combinational                   21.927       22.858       22.155
SRAM views                      20.068       2.971        2.971
SRAMs, 5 mW each                40.000       40.000       40.000
total (``power_mw``)            122.730      102.869      102.047
internal                        54.730       36.246       35.399
switching                       27.907       26.531       26.556
leakage                         0.093        0.093        0.093
==============================  ===========  ===========  ===========

=============================  ===========  ===========  ===========
unit (mW)                      release 1.4  run 58       run 63
=============================  ===========  ===========  ===========
lane receivers                 1.121        1.018        1.025
elastic-buffer storage         4.113        1.365        1.323
deskew                         1.307        1.373        1.335
iq matrix                      8.802        9.044        8.694
CORDIC units                   9.013        8.947        8.855
rotator                        10.473       11.117       10.679
phase accumulator              0.647        0.640        0.641
noise source                   0.846        0.847        0.847
noise source tables            9.115        0.676        0.676
stage 0                        1.439        1.450        1.444
stage 0 SRAMs                  4.783        1.935        1.931
stage 1                        1.058        1.058        1.058
stage 1 SRAMs                  3.997        1.152        1.151
stage 2                        0.977        0.965        0.966
stage 2 SRAMs                  3.632        0.770        0.770
register block                 1.186        0.619        0.619
capture stages                 5.363        5.417        5.486
clock trees                    13.847       13.261       13.273
port buffers, scan, reset      1.011        1.216        1.276
sum of the file                82.730       62.869       62.047
=============================  ===========  ===========  ===========

Each unit's row holds the clock gates inside it, so the saving of a row is net of its gates. The clock-tree row holds the tree's buffers, the clock muxes and the FIR gates of release 1.4. The SRAM rows hold the macros, their port gates and the logic that drives their pins. Release 1.4's views charged every SRAM port on every clock edge, whatever its chip select did: about 2.12 mW for a port of a 2 kbyte table and 1.47 mW for port 0 of a 1 kbyte stage SRAM, which ran on the ungated core clock, while port 1 of each stage SRAM already ran on the FIR's gated clock. Of the other groups, the clock trees and the 7,100 scan flops' clock pins (about 3.5 uW each) are the largest shares that do not depend on the data.

Measures
~~~~~~~~

The measures are listed in the order of their expected saving. The three gate measures went into the RTL together and were measured together on the first revision layout (run 58), each by its own rows of the unit table, so none was weighed before the one above it had been measured. The clock-tree measure was weighed, and the power recovery built, once run 58's figures were read. Each gate is the ``clock_gate`` wrapper, whose latch-based ``sdlclkp`` takes ``scan_en`` as its test enable, so that shift clocks every flop and the scan chains keep release 1.4's rules. The duty is the share of clock edges that pass the gate in the workload's steady window, from the sign-off command's activity file.

==========================  =====  ==============================================  ==================  =========  ====================
measure                     gates  enable                                          duty                expected   measured
==========================  =====  ==============================================  ==================  =========  ====================
SRAM port clock gates       10     ``select`` or its copy from the cycle before    tables 0 and 0.35%  14-17 mW   -17.10 mW (views)
                                                                                   (ports 0 and 1),
                                                                                   history 4.7-5.0%,
                                                                                   coefficients 0
elastic-buffer entries      64     ``write_enable`` and the entry's write decode   6.25% each          3.6 mW     -2.75 mW net
configuration registers     5      a write of the register's address, or reset     0                   under 1    -0.57 mW
clock trees for the gates   -      not taken, see Clock trees below                -                   1-2 mW     -
power recovery              -      downsizing to 0.65 ns of setup slack            -                   1-3 mW     -0.82 mW
==========================  =====  ==============================================  ==================  =========  ====================

SRAM port gates. Each SRAM wrapper gates its macro's clock pins alone: port 0 of every SRAM, and port 1 of the two tables, which run on the core clock (port 1 of a stage SRAM is already on the FIR's gated clock). The gate opens for the cycle in which the port is selected and for the cycle after it. The macro and its simulation model keep the last select, write flag and address until their next clock edge, so a port stopped right after a history write would still flag that write, and the model would return unknown bytes for the FIR's port-1 read of the newest history word one cycle later (design review LP1). The copy of the select is a flop on the port's clock without reset, which holds a known value after the first clock edge. The wrapper's read-data and bypass registers stay on the port clocks. The views' power fell from 20.07 to 2.97 mW, and the ten gates and copies of the select draw about 0.05 mW.

Elastic-buffer gates. Each of the 16 entries of a lane's buffer is written on a clock gate opened by ``write_enable`` and the decode of the write pointer's entry, in place of the hold multiplexer of each bit. The entries keep their names (``u_buffer.storage[K].word``), so the constraints and the crossing checks of release 1.4 find them. The storage's power, its 64 gates (0.22 mW) included, fell from 4.11 to 1.37 mW.

Configuration registers. The two matrix registers, the offset, the frequency and the noise seed (32 bits each) are written on their own clock gates, opened by a write of their address. The control and noise-shift registers and the stage registers keep their multiplexers, because a gate costs about as much as the clock pins of those few bits. A gate stays open while the core reset is asserted, so that the registers take their reset values on clock edges too, as they did behind the multiplexers. Without that, the testbench's simulator, which gives the internal reset no falling edge at time 0, left the matrix and the seed at zero while their clocks were stopped, and the registers run failed. A wrong enable changes a register that the sample path or the noise source reads, so its mutants reach the outputs (design review LP3).

Gates that no test can see. An SRAM port gate whose enable is stuck at 1 clocks the macro on every edge, as release 1.4 does, so its mutants change power only. The sign-off command's mutant draw took one such mutant in the revision (``select0_held`` inverted in stage 2's coefficient SRAM), which survived. It is listed with the other survivors in runs/ record 20. The noise source's pipeline registers and the wrappers' read-data registers were not gated, since a wrong enable there would not reach the outputs either.

Clock trees
~~~~~~~~~~~

The trees are built as in release 1.4, with the gates as sinks of their domains. The tree step sized the gates, each elastic-buffer entry's to ``sdlclkp_4``, and sign-off ``clocks`` reads at most 124 ps of clock-pin slew at the typical corner on the released layout (limit 150 ps). The limits are 3.5 ns of insertion and 0.6 ns of skew for ``core_clk`` and 3.0 ns and 0.5 ns for each lane clock at ss_100C_1v60 with OCV, and the clock-tree check gives ``core_clk`` 3.449 ns of insertion and 0.549 ns of skew on the released layout with the sign-off parasitics, and the lane clocks at most 2.601 ns and 0.491 ns. The elastic-buffer gates come after their lane's other flops, which sets each lane's skew, and lane 3 is within 0.009 ns of its limit. A tree built for power (larger leaves or slower edges) would spend the margin left on insertion and skew, so the fourth measure was not taken.

Table low's port-0 gate stands 180 um from the macro's clock pin, which lies on the macro's west edge in the 20 um strip along the core's edge, and the pin reads about 0.29 ns of slew at the slow corner and 0.17 ns at the typical one. The sign-off command's clock-pin limit covers register clock pins, and the macro's timing arcs take the slew from its view. An ECO that moved the gate beside the pin was tried (trial L1): the pin's side of the macro faces the strip where no cell may stand, the rows at the macro's corner were full, and the gate was legalized 136 um along the macro's south edge, no nearer. It was dropped, and the pin is listed in the design review (LF2).

Hold is repaired at ff_n40C_1v95 with a 0.1 ns margin in both modes. Scan keeps eight chains stitched by location, lockup latches where a chain passes between trees, and shift at 20 MHz (50 ns) with every gate open.

Power recovery
~~~~~~~~~~~~~~

After the spares are in, the revision's ECO (``low_power/eco.tcl``) gives the setup slack above 0.70 ns at the slow corner with OCV to power by smaller cells, then repairs the slew and load limits with the flow's 10% margin and hold to 0.1 ns again. The reset trees, which the 6.5 ns bounds hold, and the clock trees are kept as they are. Wires routed again took up to 0.12 ns of the slack in the trials, and smaller drivers left two hold buffers on long wires over the slew limit in one of them, so rounds of repair follow until the routed layout has 0.65 ns (5% of the period) on every path and no net over its limits. On the released layout the step resized 4,631 cells in the downsizing and three rounds of repair, and left +0.732 ns of setup slack at ss and +0.104 ns of hold by its own extraction (sign-off: +0.734 ns and +0.104 ns). The workload's power fell from 102.87 to 102.05 mW, 0.82 mW against the 1 to 3 mW expected. The goal of 105.0 mW is met with 2.95 mW to spare, 0.05 mW short of the 3 mW aimed at, which is listed.

Floorplan, spares and IR
~~~~~~~~~~~~~~~~~~~~~~~~

The revision takes release 1.4's core (2,430.64 x 1,944.80 um) and die and its pin shapes from ``grade_92m/pins.tsv``, as release 2.0 does. The hold multiplexers that the gates replace leave the synthesized cells 9,500 um2 smaller than release 1.4's, and the floorplan check reads 44.8% at sizing against its band of 45% +- 0.5%. Spares follow release 1.3's rules, placed by release 1.3's planner and ECO step on the revision's final layout before the power recovery, which keeps them as they are. IR is checked on release 1.4's grid with each of the eight SRAMs at 5 mW.

Mend by ECO
~~~~~~~~~~~

Release 4.0 carries the mend of the link status and the register port (Lane receivers and link control, Register port handshake), put into its final layout by an ECO as release 1.2's change was put into release 1.1's. The start is the layout after power recovery, rebuilt by make and matched to its signed-off DEF by its SHA-256 digest. The mended copy is synthesized with the revision's settings, and its four new registers (``overflow_armed``) and the fan-in cones of the nine registers whose next state the mend changes (``mend/low_changed.txt``) are copied into the routed database; the start's gates that then drive nothing are removed. Each new register is a scan flip-flop after the ``overflow_recorded`` bit that it feeds, on that bit's chain, reset and scan enable, and joins the core tree at its nearest leaf. Repair of the new nets, placement into filler, routing of the changed nets, antennas and fill follow release 1.2's ECO with every start cell locked, so the clock trees, Gray buses, spares and recovered sizes stay as signed off. Sign-off ``equiv`` holds the final netlist to the mended copy's synthesis, register by register.
