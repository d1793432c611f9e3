Carvel-IQI interface
====================

Carvel-IQI takes baseband samples from the waveform engine over four lanes, applies a gain and phase matrix and a DC offset, rotates each sample by a frequency offset plus phase noise, and sends two complex 16-bit samples per core cycle to the DAC interface. It also passes the 144-bit capture bus through two registers. This document gives everything that is seen at the ports and registers, fully enough to verify the block from. The design behind it is in the Carvel-IQI specification.

It describes release 1.4, whose RTL is the frozen release 1.1 RTL with the lane-reset status change of release 1.2 and the ID revision of release 1.4 applied. The lane-reset status change makes the STATUS event bits LOST, OVERFLOW and UNDERFLOW appear one core cycle later than in release 1.1, and a lane reset while the link runs always sets LOST, never UNDERFLOW, for the reset lane. The ID revision sets the revision field of the ID register, so that software can tell the releases apart.

Releases 2.0, 3.0 and 4.0 are built from release 1.4's RTL with a mend of the link status and the register port. An overflow that stops the link while it is ARM or ARMED sets ``STATUS.OVERFLOW`` (STATUS), and a register reset that abandons a HISTORY read waiting for the clearing pass no longer holds later transfers past 32 ``reg_clk`` cycles (Transfer). Release 1.4's layout was not made again, so release 1.4 carries both faults. The ID register reads the same value with and without the mend.

Release 2.0 is the same function at 92.16 MHz, for a DAC at 184.32 MS/s. Its registers, ID value (``0x49510183``), latencies in core cycles, register port and pins are release 1.4's, and only the clock periods differ (Clocks). Each lane still carries two complex samples per core cycle.

Release 3.0 is release 1.4 with a fourth noise stage, for another ASIC. It adds stage 3's register and windows (Registers) and reads ID ``0x49510184``. Everything else at its ports and registers is release 1.4's: the ports and their names, the clocks, the register map of stages 0 to 2, the latencies and the port budgets.

Release 4.0 is release 1.4 at lower power, for the same slot of the same ASIC. Its ports, pins, clocks, registers, ID value (``0x49510183``), port budgets and cycle behaviour are release 1.4's: the sample, capture and register-port outputs of the testbench's workload and restart runs are equal to release 1.4's at every clock edge. Clock gates inside the block change only its power.

Numbers are decimal unless written as hexadecimal (``0x``). A core edge is a rising edge of ``core_clk``. Signed values are two's complement. ``sat16(x)`` limits ``x`` to the range -32768 to 32767. ``>>>`` is an arithmetic shift right, which rounds towards minus infinity.

Ports
-----

==================  ===  =====  =====  =========  ================================================
port                dir  width  edge   clock      use
==================  ===  =====  =====  =========  ================================================
``core_clk``        in   1      south  -          core clock, 76.8 MHz (92.16 MHz in release 2.0)
``core_rst_n``      in   1      south  -          core reset, active low, asynchronous assertion
``lane_clkN``       in   1      west   -          recovered clock of lane N (N = 0 to 3), 76.8 MHz (92.16 MHz in release 2.0)
``lane_rst_nN``     in   1      west   -          reset of lane N, active low
``lane_dataN``      in   16     west   lane_clkN  decoded word of lane N
``lane_ctrlN``      in   2      west   lane_clkN  control-character flags of lane N
``release_strobe``  in   1      west   core_clk   link release strobe
``sample_data``     out  64     east   core_clk   sample pair
``sample_valid``    out  1      east   core_clk   sample pair valid
``reg_clk``         in   1      north  -          register port clock, 50 MHz
``reg_rst_n``       in   1      north  -          register port reset, active low
``reg_req``         in   1      north  reg_clk    request
``reg_write``       in   1      north  reg_clk    1 for a write, 0 for a read
``reg_addr``        in   12     north  reg_clk    word address
``reg_wdata``       in   32     north  reg_clk    write data
``reg_ack``         out  1      north  reg_clk    acknowledge, one cycle per transfer
``reg_rdata``       out  32     north  reg_clk    read data
``capture_in``      in   144    south  core_clk   capture bus from the loopback receiver
``capture_out``     out  144    north  core_clk   capture bus to the capture memory
``test_mode``       in   1      south  -          0 in operation
``scan_en``         in   1      south  core_clk   scan shift enable, 0 in operation
``scan_in``         in   8      south  core_clk   scan chain inputs
``scan_out``        out  8      south  core_clk   scan chain outputs
==================  ===  =====  =====  =========  ================================================

``lane_clk0`` to ``lane_clk3`` and ``core_clk`` are derived from one reference, so they have exactly the same frequency and an arbitrary, fixed phase. A lane clock whose frequency differs from the core clock empties or fills its buffer and sets the underflow or overflow status bit.

Clocks
------

==================  ==============  ==============  ==============  ==============  =====================================================
clock               release 1.4     release 2.0     release 3.0     release 4.0     relation
==================  ==============  ==============  ==============  ==============  =====================================================
``core_clk``        13.02 ns        10.85 ns        13.02 ns        13.02 ns        sample clock, two complex samples per cycle
``lane_clkN``       13.02 ns        10.85 ns        13.02 ns        13.02 ns        same frequency as ``core_clk``, fixed arbitrary phase
``reg_clk``         20 ns           20 ns           20 ns           20 ns           asynchronous to every other clock
test clock (shift)  50 ns           50 ns           50 ns           50 ns           on ``core_clk`` while ``test_mode`` is 1
==================  ==============  ==============  ==============  ==============  =====================================================

Every latency in this document is counted in cycles of these clocks and is the same in every release. The port timing budgets are the same in ns in every release (the integration notes, Timing budgets at the ports).

Sample output
-------------

``sample_data`` carries two complex samples. Bits 15:0 are the in-phase part of sample 0 (I0), 31:16 its quadrature part (Q0), 47:32 and 63:48 the parts of sample 1 (I1, Q1). Sample 0 precedes sample 1 in time. ``sample_data`` is zero whenever ``sample_valid`` is low.

Lanes
-----

Lane word format
~~~~~~~~~~~~~~~~

Each lane delivers one 16-bit word per lane clock. ``lane_ctrlN[1]`` flags the upper byte (``lane_dataN[15:8]``) as a control character and ``lane_ctrlN[0]`` the lower byte. A data word has ``lane_ctrlN`` = 0. Three control words are defined, each with ``lane_ctrlN`` = 3. Every other word, whatever its flags, is treated as a data word.

=======  ==============  =======================================
word     ``lane_dataN``  meaning
=======  ==============  =======================================
IDLE     ``0x1C1C``      K28.0 K28.0, fill before a marker
MARKER   ``0xBCBC``      K28.5 K28.5, alignment marker
RESTART  ``0x3C3C``      K28.1 K28.1, request to re-arm the link
=======  ==============  =======================================

Lane-to-sample mapping
~~~~~~~~~~~~~~~~~~~~~~

One word from each lane forms one sample pair: lane 0 gives I0, lane 1 Q0, lane 2 I1 and lane 3 Q1. The words are two's complement. With ``CONTROL.OFFSET_BINARY`` set, bit 15 of every word is inverted first, so offset-binary words become two's complement.

Link start
~~~~~~~~~~

The engine starts the link by sending IDLE words (or any words), then one MARKER on every lane in the same engine cycle, then data words without a gap. Each lane receiver, once armed, searches for the MARKER and writes the word that follows it into entry 0 of its buffer and every following word into the next entry. The MARKER itself is not stored. The lanes may arrive with up to 4 words of skew between them.

The word pair in entry 0 of the four buffers is the first sample pair. All four buffers are read together, one entry per core cycle, from the cycle selected by ``release_strobe``.

Let T0 be the core edge of the marker launch, defined so that a lane with zero skew captures the MARKER at the first rising edge of its lane clock at or after T0 (its input register captures the MARKER at T0 + phase). A lane with a skew of s words captures it s lane cycles later.

Release
~~~~~~~

``release_strobe`` is sampled at core edges. Let S be the core edge at which it is sampled high. The strobe is accepted when, in the cycle after S, the link is in state ARMED (all four lanes aligned) and all four buffers hold at least one word as seen through the core's pointer synchronizers. Then:

* entry 0 of each buffer is read at edge S + 1,
* one entry of each buffer is read at every following core edge, without a gap,
* the first pair appears on ``sample_data`` with ``sample_valid`` high after core edge S + 9, and one pair follows after every core edge.

The read at S + 1 is cycle 1 of the sample path and the output register is cycle 9, so the latency from an elastic-buffer read to the sample output is exactly 9 core cycles. This value is fixed. The DAC interface matches its marker delay to it.

A strobe that comes while the link is not ARMED, or while a buffer still appears empty, releases nothing and sets ``STATUS.STROBE_REFUSED``. A strobe while the link is RUNNING is ignored.

Release window
~~~~~~~~~~~~~~

With lane skews s_k between 0 and 4 words and any lane phases, a strobe is accepted and no buffer overflows when

    T0 + max(s_k) + 5  <=  S  <=  T0 + min(s_k) + 14.

With skews spread over the full 4 words this is S from T0 + 9 to T0 + 14. The nominal strobe is S = T0 + 11, which gives a latency of exactly 20 core cycles from the marker launch T0 to the first valid sample (edge T0 + 20). The derivation is given in the Carvel-IQI specification, section Release window. Outside the window the result depends on the lane phases near its edges. A strobe earlier than T0 + max(s_k) + 4 is always refused, and the earliest lanes then overflow while the link waits in ARMED. A strobe later than T0 + min(s_k) + 15 always overflows the earliest lane (``STATUS.OVERFLOW``), which re-arms the link.

Re-arming the link
~~~~~~~~~~~~~~~~~~

The link is re-armed as a whole. It re-arms after a core reset, after a reset of any lane, when a lane receives RESTART while aligned, and after a buffer overflow or underflow. Re-arming stops the reads (``sample_valid`` falls 9 core cycles after the last read), clears all buffers and returns every lane to marker search. The engine then starts the link again as above. After an overflow or underflow the engine restarts the link as after a RESTART.

The engine must send the MARKER no earlier than 128 lane words after the first RESTART word of the restart, and no earlier than 128 lane words after the end of any reset of the core or of a lane. RESTART words after the first may fill part of the gap. This covers the stop, the clearing of every pointer, the acknowledge from each lane and the new arming. The 128 words are counted at the engine, from the word in which it sends the first RESTART on any lane. A MARKER sent earlier may be missed, in which case the strobe is refused.

A lane that is not aligned ignores RESTART. Every word received while aligned is stored like a data word, RESTART included, so the last pairs before ``sample_valid`` falls can carry RESTART words.

Register port
-------------

Transfer
~~~~~~~~

The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds all four unchanged until it samples ``reg_ack`` high at a ``reg_clk`` edge. ``reg_ack`` is high for exactly one cycle per transfer. For a read, ``reg_rdata`` holds the data in that cycle. ``reg_rdata`` is zero in every other cycle. In the cycle after the acknowledge the host may drop ``reg_req`` or present the next transfer. A transfer is acknowledged within 32 ``reg_clk`` cycles, except a history read during a clearing pass, which waits for the pass (up to 300 ``reg_clk`` cycles). A register reset drops such a waiting read, so the transfers after it are not held by the pass (release 1.4: they wait for the end of the pass).

Every address is acknowledged. Reads of unused addresses and of stages that are not built return 0, and writes to them have no effect.

No transfer is accepted while the register port or the core is in reset, or within 16 ``reg_clk`` cycles after either reset ends. A request made then is held by the host and is carried out once both sides are ready. The 32 cycles count from the later of the request and the end of that wait. Exactly one acknowledge is given for each transfer, never one without a request.

A core reset reaches the register side at once. No acknowledge rises after ``core_rst_n`` falls, and an acknowledge that is already high in that cycle belongs to a transfer carried out before the reset. A transfer still waiting for its acknowledge is carried out again after the core reset and then acknowledged once. A register reset abandons the transfer in flight. If the host still holds its request after the register reset, the request counts as a new transfer, so a write can be carried out twice with the same address and data.

Register map
~~~~~~~~~~~~

==================  ======================  ======  ==============  ==================================================================================================
address             register                access  reset           fields
==================  ======================  ======  ==============  ==================================================================================================
``0x000``           ID                      RO      ``0x495101RS``  R = revision, S = number of noise stages
``0x001``           CONTROL                 RW      0               [0] NOISE_ENABLE, [1] OFFSET_BINARY
``0x002``           STATUS                  RW1C    0               see below
``0x004``           MATRIX_I                RW      ``0x00004000``  [15:0] GAIN_II, [31:16] GAIN_IQ
``0x005``           MATRIX_Q                RW      ``0x40000000``  [15:0] GAIN_QI, [31:16] GAIN_QQ
``0x006``           OFFSET                  RW      0               [15:0] OFFSET_I, [31:16] OFFSET_Q
``0x008``           FREQUENCY               RW      0               [31:0] phase step per sample
``0x009``           NOISE_SHIFT             RW      0               [3:0] left shift of the noise increment
``0x00A``           NOISE_SEED              RW      1               [31:0] seed of the uniform generator
``0x010 + K``       STAGE_K                 RW      ``0x30``        [3:0] IIR_SHIFT, [5:4] RATIO (K >= 1)
``0x400-0x7FF``     TABLE                   RW      unknown         entry i at ``0x400 + i``
``0x800 + 0x200K``  COEFFICIENT of stage K  RW      unknown         256 words of 32 bits, tap j at offset j, every bit stored and read back; the filter uses bits 15:0
``0x900 + 0x200K``  HISTORY of stage K      RO      zero            256 words, word j at offset j
==================  ======================  ======  ==============  ==================================================================================================

Bits that no field names read as 0 and ignore writes.

ID bits 31:8 identify the block and bits 3:0 give the number of noise stages (3, and 4 in release 3.0). Bits 7:4 are the revision field, which each metal-only change of the layout sets to a value that no earlier release read, so software can tell the releases apart by the whole word:

=======  ==============  ========  ==============================================
release  ID              revision  change
=======  ==============  ========  ==============================================
1.0      ``0x49510103``  0
1.1      ``0x49510103``  0
1.2      ``0x49510103``  0         lane-reset status change (an ECO)
1.3      ``0x49510103``  0         spare cells, no change of function
1.4      ``0x49510183``  8         ID revision, the first metal-only change
2.0      ``0x49510183``  8         92.16 MHz grade of release 1.4
3.0      ``0x49510184``  8         four-stage derivative of release 1.4
4.0      ``0x49510183``  8         low-power revision of release 1.4
=======  ==============  ========  ==============================================

In release 3.0 K runs from 0 to 3. Stage 3 adds ``STAGE_3`` at ``0x013``, its COEFFICIENT window at ``0xE00`` to ``0xEFF`` and its HISTORY window at ``0xF00`` to ``0xFFF``, which read as unused addresses in releases 1.0 to 2.0. Stage 3's RATIO and IIR_SHIFT act as those of stages 1 and 2, so with every RATIO at its reset value the slowest stage is due every 4,096 frames against every 256 in release 1.4.

Releases 1.0 to 1.3 read the same ID, so software that must tell 1.2 or 1.3 from 1.1 can't do so by the ID register. Software should compare bits 31:8 to identify the block and use bits 3:0 as the number of stages, and treat the revision field as a release code, not as a count. STAGE_0 has no RATIO field (bits 5:4 read 0, reset value ``0x00``). Writes to STAGE_K are ignored while ``CONTROL.NOISE_ENABLE`` is set, so a ratio or corner changes only while the noise path is stopped and cleared.

STATUS
~~~~~~

=====  ==============  ======  ========================================================================
bits   field           access  meaning
=====  ==============  ======  ========================================================================
0      STROBE_REFUSED  RW1C    a strobe came while the link was not ARMED or a buffer was empty
7:4    LOST            RW1C    lane N lost alignment while the link was running (RESTART or lane reset)
11:8   OVERFLOW        RW1C    lane N's buffer overflowed
15:12  UNDERFLOW       RW1C    lane N's buffer was empty at a read
19:16  ALIGNED         RO      lane N is aligned now
21:20  LINK_STATE      RO      0 STOP, 1 ARM, 2 ARMED, 3 RUNNING
=====  ==============  ======  ========================================================================

Writing 1 to a RW1C bit clears it. A bit that is set by an event in the same core cycle as the clearing write stays set. When the link leaves RUNNING, one cause is recorded for the whole link: LOST for every lane that lost alignment or was reset, otherwise OVERFLOW for the lanes that overflowed, otherwise UNDERFLOW for the lanes found empty. With E the core edge at which LINK_STATE leaves RUNNING, the event bits read set from core edge E + 2 (release 1.1: E + 1). The last read is at edge E - 1, so the last valid pair is driven after edge E + 7. STROBE_REFUSED reads set from core edge S + 2. An overflow that stops the link in ARM or ARMED sets OVERFLOW for the lanes that overflowed, read set two core edges after LINK_STATE leaves ARM or ARMED, and other exits from ARM and ARMED set no event bit (release 1.4: none of these exits sets one).

The link states are: STOP (the lanes are told to stop and the pointers are cleared), ARM (the lanes search for the marker), ARMED (all lanes aligned, waiting for the strobe) and RUNNING (buffers are read every core cycle).

Datapath
--------

Sample pair j is the j-th pair read after the release (j = 0 for entry 0). Its words after the lane-to-sample mapping are I0, Q0, I1, Q1. Each sample x = (I, Q) of the pair is processed as follows.

Matrix and offset, with gains as signed Q2.14 numbers and offsets as signed integers:

    I' = sat16( ((GAIN_II * I + GAIN_IQ * Q + 8192) >>> 14) + OFFSET_I )
    Q' = sat16( ((GAIN_QI * I + GAIN_QQ * Q + 8192) >>> 14) + OFFSET_Q )

Rotation by (c, s) = (cosine, sine) of the sample's phase, as signed Q1.15 numbers:

    I'' = sat16( (I' * c - Q' * s + 16384) >>> 15 )
    Q'' = sat16( (I' * s + Q' * c + 16384) >>> 15 )

All sums are exact (no intermediate wrap). Every register write to MATRIX_I, MATRIX_Q or OFFSET takes effect whole for all pairs from one core cycle on. Pairs between two such writes can therefore see one register updated and the other not. Updates while samples flow are allowed and cause no other effect.

Phase
~~~~~

The phase accumulator restarts at each release. For pair j, with 32-bit words that wrap:

    inc0(j) = FREQUENCY + (sext32(n0(j)) << NOISE_SHIFT)
    inc1(j) = FREQUENCY + (sext32(n1(j)) << NOISE_SHIFT)
    phi0(j) = A(j) + inc0(j)
    phi1(j) = A(j) + inc0(j) + inc1(j)
    A(j+1)  = phi1(j),   A(0) = 0

n0(j) and n1(j) are the phase-noise increments of pair j (section Phase noise), and 0 while the noise path is stopped. Sample 0 of pair j is rotated by phi0(j - 16) and sample 1 by phi1(j - 16). A pair with j < 16 is rotated by phase 0. FREQUENCY and NOISE_SHIFT take effect whole from one pair on.

Sine and cosine
~~~~~~~~~~~~~~~

The cosine and sine of a 32-bit phase word phi are computed from p = phi[31:16] by this exact integer procedure (a rotation-mode CORDIC). x, y and z are signed integers wide enough not to wrap.

1. q = p[15:14], x = 79591, y = 0, z = 4 * p[13:0].
2. For i = 0 to 15: if z >= 0, then x, y, z = x - (y >>> i), y + (x >>> i), z - a(i); otherwise x, y, z = x + (y >>> i), y - (x >>> i), z + a(i). The table a(0..15) is 32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1.
3. (u, v) = (x, y) for q = 0, (-y, x) for q = 1, (-x, -y) for q = 2, (y, -x) for q = 3.
4. cosine = sat16((u + 2) >>> 2), sine = sat16((v + 2) >>> 2).

Note that phase 0 gives cosine 32767 and sine 1, so with the reset values of every register a sample can still change by up to 2 LSB at large amplitudes.

Phase noise
~~~~~~~~~~~

The noise path runs from a release while ``CONTROL.NOISE_ENABLE`` is set, and stops when the link leaves RUNNING or NOISE_ENABLE is cleared. Stopped, it holds every state at zero and gives n0 = n1 = 0. Setting NOISE_ENABLE while the link runs takes effect at the next release. With S the strobe edge, the first 256 core cycles after the release clear the history of every stage. Frame f (f = 0, 1, ...) then takes the 512 pairs j = 256 + 512 f to 767 + 512 f.

Stage K is due in frame f when f is a multiple of P(K), with P(0) = 1 and P(K) = P(K-1) * R(K), where R(K) = 2^(RATIO+1) of register STAGE_K.

Uniform source. A 32-bit state x starts at NOISE_SEED (1 if NOISE_SEED is 0), taken at the release that starts a noise run. One draw sets x = x ^ (x << 13), then x = x ^ (x >> 17), then x = x ^ (x << 5), all logical shifts on 32 bits, and returns the new x. In each frame the due stages draw in order of rising K.

Gaussian sample. From a draw x, i = x[31:22] and t = x[21:6] (unsigned). The TABLE entry i holds BASE in bits 15:0 and SLOPE in bits 31:16, both signed. The sample is g = sat16(BASE + ((SLOPE * t) >>> 16)).

Stage K in a due frame f, with its own Gaussian sample g:

* FIR. The history word at the stage's pointer p is set to g (the upper 16 bits of a history word are 0), then y = sum over j = 0..255 of c(j) * h((p - j) mod 256), where c(j) is bits 15:0 of COEFFICIENT word j and h(m) bits 15:0 of history word m, both signed. Then y16 = sat16((y + 16384) >>> 15) and p = (p + 1) mod 256. p starts at 0.
* IIR corner. s = s + (((y16 << 8) - s) >>> IIR_SHIFT), and v = s >>> 8. s starts at 0.
* Sum. w = sat16(v + u), where u is the current output of stage K + 1 (0 for the last stage).

Interpolators, applied at the end of frame f in order of falling K:

* Stage K >= 1, when stage K - 1 is due in frame f: if stage K is due in frame f, first d1 = w - w_prev, d2 = d1 - d1_prev, w_prev = w, d1_prev = d1, and e = d2; otherwise e = 0. Then i1 = i1 + e, i2 = i2 + i1, and the stage's output u = i2 >>> (RATIO + 1). The new u is seen by stage K - 1 from frame f + 1.
* Stage 0, every frame: d1, d2, w_prev and d1_prev as above. Frame f + 1 then produces 1,024 values m = 0..1023: e = d2 for m = 0 and 0 otherwise, i1 = i1 + e, i2 = i2 + i1, Y(m) = i2 >>> 10. Pair j = 768 + 512 f + c gets n0(j) = Y(2c) and n1(j) = Y(2c + 1).

Every state (w_prev, d1_prev, i1, i2, u, s) starts at 0. Pairs j < 768 get n0 = n1 = 0.

Memories at the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

TABLE and COEFFICIENT words must be written through the register port after every core reset and before noise is enabled: a core reset can disturb the macros, so their contents are undefined after it. HISTORY is cleared after every core reset and at the start of each noise run, and keeps its words when the noise path stops, until the next clearing pass. Reads of it wait for the clearing pass. The table, the coefficients and the history can be read at any time, including while their stage is idle.

Where requests meet
~~~~~~~~~~~~~~~~~~~

======================================================================================================  ==========================================================================================================================================================================================================================================================================================================================
case                                                                                                    outcome
======================================================================================================  ==========================================================================================================================================================================================================================================================================================================================
TABLE or COEFFICIENT write while the noise path runs                                                    Each read by the noise path returns either the old or the new word (the order is free). The noise run is then not repeatable. Load before enabling.
noise-path read and register write of the same word in one core cycle                                   The noise path reads the new word.
HISTORY read and the stage's own history write in one core cycle                                        The history write goes first, and the read returns the new word.
HISTORY read during a clearing pass                                                                     Waits for the end of the pass, then returns 0.
writes to MATRIX_I, MATRIX_Q, OFFSET, FREQUENCY, NOISE_SHIFT, CONTROL.OFFSET_BINARY while samples flow  Each takes effect whole from one pair on, in the order written, and that order holds across all of these registers. For FREQUENCY and NOISE_SHIFT the pair is the pair j whose increments first use the new value. Which pair is first is free. Every pair read from the buffers after the acknowledge uses the new value.
write to STAGE_K while NOISE_ENABLE is set                                                              Ignored.
clearing NOISE_ENABLE while noise runs                                                                  Noise stops at once, every stage state is cleared, n0 = n1 = 0 from then on.
STATUS clear and a new event in one core cycle                                                          The bit stays set.
======================================================================================================  ==========================================================================================================================================================================================================================================================================================================================

Resets
------

Each reset is asserted asynchronously and released through a reset synchronizer in its own domain, which adds two cycles of that domain's clock.

===============  ==============  ========================================================================================================================================================================================================================================================================================================================================================================================================================================================
reset            minimum length  effect of this reset alone
===============  ==============  ========================================================================================================================================================================================================================================================================================================================================================================================================================================================
``core_rst_n``   16 core cycles  Every core register to its reset value, status cleared, link to STOP, noise disabled. ``sample_valid`` and ``sample_data`` are 0. TABLE and COEFFICIENT contents are undefined and must be reloaded. The history is cleared in the 256 cycles after the reset ends. A register transfer in flight waits and is carried out once after the reset (acknowledged once). The lanes stop and the link must be started again. The capture bus is not affected.
``lane_rst_nN``  8 lane cycles   Lane N stops writing, loses alignment and clears its pointers. If the link was running, ``STATUS.LOST[N]`` is set and the link re-arms. The other lanes stop with it. The link must be started again.
``reg_rst_n``    8 reg cycles    ``reg_ack`` and ``reg_rdata`` are 0. A transfer in flight is abandoned: a write is carried out completely with the address and data requested, or not at all. No core register changes otherwise. Sample output and link are not affected.
===============  ==============  ========================================================================================================================================================================================================================================================================================================================================================================================================================================================

The minimum lengths cover the reset synchronizer and the synchronizer that tells the other side of each handshake about the reset. Resets may overlap in any order.

Capture bus
-----------

``capture_out`` equals ``capture_in`` two core cycles earlier, at all times, during a core reset too. The capture registers have no reset.

Test mode
---------

With ``test_mode`` at 1 the reset synchronizers are bypassed and the lane and register domains run on ``core_clk``, so that every flip-flop shifts on one clock. ``scan_en`` at 1 shifts the eight scan chains from ``scan_in`` to ``scan_out`` and holds every SRAM chip select inactive. In operation both are 0.
