Lane-reset status proof
=======================

A reset of lane N while the link is RUNNING clears the lane's Gray write pointer at once and clears its ``aligned`` and ``ack`` levels, which reach the core through synchronizers of their own. The Carvel-IQI specification (section Lane receivers and link control) leaves as a known weakness that the core may then see the buffer empty one cycle before ``aligned`` falls and record UNDERFLOW[N] in place of LOST[N]. The change ``eco/lane_reset_status/rtl.patch`` records the cause one core cycle after the stop and adds every lane seen lost in that cycle. A property check in ``formal/`` was written to show the weakness on the released RTL and its absence on the patched copy. Its header states what is modelled and what is left out.

The check holds the RTL of deskew, two lane receivers and the reset synchronizers, starts the link from reset with the marker and the release strobe, and replaces every synchronizer with a model in which each bit that changed since the previous edge may keep its old value for one more edge. It asserts three properties. After a reset of lane 0 while RUNNING, LOST must be recorded for lane 0 alone by the 5th core edge and no OVERFLOW or UNDERFLOW must be recorded (a). Every word read before the reset and up to the 5th core edge after it must be the next word the lane wrote (c). A cover shows that a slow lane without a reset records UNDERFLOW (b). Lanes 2 and 3 are copies of lane 1.

Released RTL
------------

``make proof-released`` runs a bounded check from reset to a depth of 56 steps (28 core cycles) and fails property (a) at step 53:

::

  summary:   failed assertion ... at lane_reset_check.sv:234.7-234.68 step 53
  DONE (FAIL, rc=2)

The table shows lane 0 of that trace. A step is half a core cycle, ``rise`` marks a rising edge, and the lane edges fall midway between the core edges. ``rst_n`` holds the reset inputs of lanes 1 and 0, ``W`` is the write pointer in Gray code, ``W_prev`` the value the core synchronizer took at its previous edge, ``W_1`` and ``W_2`` its two stages, ``level`` the lane's ``aligned`` level and ``A_1`` and ``aligned`` its synchronizer stages. It was printed by ``formal/trace_table.py`` from the trace's VCD.

====  ====  ====  =====  =====  ======  =====  =====  =====  =========  =====  ===  =======  =====  ====  ====  =========
step  core  lane  rst_n  W      W_prev  W_1    W_2    R      not_empty  level  A_1  aligned  state  read  LOST  UNDERFLOW
====  ====  ====  =====  =====  ======  =====  =====  =====  =========  =====  ===  =======  =====  ====  ====  =========
40          rise  11     00001  00000   00000  00000  00000  0          1      0    0        01     0     0000  0000
41    rise        11     00001  00001   00000  00000  00000  0          1      1    0        01     0     0000  0000
42          rise  11     00011  00001   00000  00000  00000  0          1      1    0        01     0     0000  0000
43    rise        11     00011  00011   00011  00000  00000  0          1      1    1        01     0     0000  0000
44          rise  11     00010  00011   00011  00000  00000  0          1      1    1        01     0     0000  0000
45    rise        11     00010  00010   00011  00011  00000  1          1      1    1        10     1     0000  0000
46          rise  11     00110  00010   00011  00011  00000  1          1      1    1        10     1     0000  0000
47    rise        11     00110  00110   00010  00011  00001  1          1      1    1        11     1     0000  0000
48          rise  10     00000  00110   00010  00011  00001  1          0      1    1        11     1     0000  0000
49    rise        10     00000  00000   00010  00010  00011  1          0      1    1        11     1     0000  0000
50          rise  10     00000  00000   00010  00010  00011  1          0      1    1        11     1     0000  0000
51    rise        10     00000  00000   00000  00010  00010  0          0      0    1        11     0     0000  0000
52          rise  10     00000  00000   00000  00010  00010  0          0      0    1        11     0     0000  0000
53    rise        10     00000  00000   00000  00000  00010  1          0      0    0        00     0     0000  0001
54                10     00000  00000   00000  00000  00010  1          0      0    0        00     0     0000  0001
====  ====  ====  =====  =====  ======  =====  =====  =====  =========  =====  ===  =======  =====  ====  ====  =========

The lane reset at step 48 clears the pointer from 00110 to 00000 and the ``aligned`` level at once. At core edge 49 bit 1 of the pointer and the ``aligned`` bit resolve late, so the first stage takes 00010 and ``aligned`` stays high. At edge 51 the second stage shows 00010 while the read pointer has just moved to 00010, so the core sees the buffer empty in the cycle in which it still sees lane 0 aligned. The link leaves RUNNING for an underflow, and at edge 53 UNDERFLOW[0] is recorded with no LOST. ``aligned`` is seen low only from edge 53, one cycle after the stop was decided. That is too late for the released status logic, and in time for the patched one, which looks at the lanes in that cycle.

The k-induction of the same check on the released RTL (``sby -f formal/lane_reset.sby --prefix build/formal/lane_reset released_prove``) fails on the same assertion from a state 17 reads into the run, in the second lap of the buffer. The scenario is the same, with the first stage taking 11010, a mix of 11111 and 00000 that equals the read pointer two edges later.

Patched copy
------------

``make proof`` applies the change, proves every property and auxiliary invariant by k-induction of 16 steps, and runs the covers:

::

  summary: engine_0 (smtbmc yices) returned pass for basecase
  summary: engine_0 (smtbmc yices) returned pass for induction
  summary: successful proof by k-induction.

Because the induction holds in every reachable state, the result covers a reset at any point of RUNNING and any pointer value, not only the first cycles after the release. The auxiliary invariants tie the pointers, the synchronizer stages, the unread buffer entries and the link state to the words sent and read. They also show that a link released by a strobe inside the release window of the Carvel-IQI interface document runs without overflow or underflow, with a late resolution allowed at every synchronizer bit. All five covers were reached. They are the link running (step 47), a read after the lane reset (step 48), deskew seeing lane 0 empty while the reset is in progress (step 53), the slow lane recording UNDERFLOW without LOST (step 53), and LOST kept after the reset (step 57).

===========================================  ===========================================  ==============================
check                                        released RTL                                 patched copy
===========================================  ===========================================  ==============================
LOST alone after a lane reset, property a    fails at step 53, UNDERFLOW[0] without LOST  proven (k-induction, 16 steps)
every word read is the next one, property c  proven with property a removed               proven
slow lane records UNDERFLOW, cover b         not run on the final check                   reached at step 53
all covers                                   not run on the final check                   5 of 5 reached
wall time                                    3 min 39 s (bounded, 56 steps)               4 min 13 s (induction, covers)
===========================================  ===========================================  ==============================

Property (c) does not fail on either version. The change only adds registers after the status decision, so the reads are the same, and the induction with the status assertions removed passes on the released RTL in 6 min 18 s. The core notices the reset within three core edges, and the release window keeps at least three unread words in every buffer while the link runs. To see the check fail once, a scratch copy of the released RTL was made to write every word one entry ahead. It fails the buffer-content invariant at step 40, and with that invariant removed it fails (c) at step 46, on the first read.

In sign-off
-----------

``make proof`` runs in CI and in ``make signoff``. The ECO configuration's fault ``released_status_logic`` takes the fix back out of the patch, so that the new registers record the stop cycle's view unchanged, one cycle later, and runs ``make proof-trace``, the bounded check of 56 steps from reset on the patched copy. It passes on the clean copy and must fail on the faulted one, so every sign-off run shows that the check fails on release 1.1's status logic.

An early version of the check's clock model let a lane's phase move by half a cycle while the link ran. The link then underflowed without any reset when the strobe came at the lower edge of the release window, T0 + max(s_k) + 5. The interface requires lane clocks of the core's frequency and a fixed phase, so this is outside the specification, but that edge of the window has no margin against a phase that wanders.

Not checked
-----------

- Lanes 2 and 3 are copies of lane 1, so skew between them is not explored.
- Lane 1 and the core are not reset after the start, and only lane 0 is reset a second time.
- A second link start after the reset is not checked. The status assertions stop at the 5th core edge after the reset, when the link has left RUNNING and cannot run again without a new marker.
- The release strobe is always sampled inside the window. The marker is sent once the link is in ARM with every ack seen low, which stands for the 128-word wait of the interface.
- The register block is not part of the check. The status bits are taken at the deskew outputs and kept as the STATUS register keeps them.
- Metastability at the release of a reset is not modelled.
- A synchronizer bit may resolve late by one edge only, as the specification assumes.
- The induction needs 16 steps and takes 4 to 5 minutes. With 14 steps it fails from a state of the start-up before the marker, which the auxiliary invariants leave loose, and with a status window of 6 core edges it needed 18 steps and 8 minutes.
