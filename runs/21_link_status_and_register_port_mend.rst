Run record 21: the link status and register port mend
=====================================================

Two faults were found in the RTL that releases 1.4 to 4.0 share (design review MS1 and MS2). The mend is a patch on release 1.4's patched copy (``mend/``), and releases 2.0 and 3.0 were laid out again from the mended copy and signed off. Release 4.0 was laid out again in eight trials that did not close, so it stays the first delivery, and release 1.4 was not laid out again. This record covers the tests, the layouts, the trials of release 4.0 and the sign-off runs.

Tests
-----

The tests were written from the interface document and run through the sign-off command's bench check, on release 1.4's copy with ``mend/tb.patch`` alone and on the mended copy. Without the mend the window, resets and test-mode runs failed:

::

   BENCH FAIL strobe at T0 + 42 (skews '{'h0, 'h1, 'h0, 'h4}): STATUS 0x00100001 after the earliest lanes overflowed in ARMED, expected OVERFLOW 0x5 and STROBE_REFUSED
   BENCH FAIL ID read after a register reset in a history wait acknowledged after 141 register cycles, limit 32
   BENCH FAIL test mode, strobe at T0 + 5 with skews '{'h2, 'h0, 'h0, 'h0}: STATUS 0x00000001, expected events 0x00000e01

With the mend every run passed (bench 18 of 18 items), also at the grade's 10.85 ns and with the derivative's four stages. The bench's wall time rose from 3.52 to 3.88 s over the ten runs, inside its budget of 5 s. The test-mode run's expectation changed because the refused early strobe leaves the link in ARMED, where the other lanes now overflow with a record.

The first derivative layout (run 66) was judged with the bench of the copy before ``tb.patch`` had landed, and its test-mode run failed on the mended RTL for that reason. Its rows were not kept.

Property check
--------------

The lane-reset proof ran on the mended copy (k-induction 225 s, covers 14 s, bounded check 228 s) and on release 4.0's copy (66 s, 19 s, 50 s), with ``-j 3``. Each ``released_status_logic`` fault, applied by hand in a scratch copy, gave ``DONE (FAIL, rc=2)`` on the status assertion at step 55. A latch model whose enable was open while the clock is high failed the gated storage's invariant at once, so the proof depends on the model. On release 4.0's own copy, which the build takes again after the trials below, ``make low-proof`` passed and the fault gave ``DONE (FAIL``.

Releases 2.0 and 3.0
--------------------

========================================  ====================  ====================  ====================
figure                                    2.0 (run 67)          3.0 (run 66)          3.0 (run 68)
========================================  ====================  ====================  ====================
synthesized cells                         39,742                39,545                39,545
setup slack, sign-off                     +0.690 ns             +1.279 ns             +1.279 ns
hold slack, sign-off                      +0.042 ns             +0.032 ns             +0.032 ns
``core_clk`` insertion, skew (check)      3.036, 0.556 ns       3.364, 0.619 ns       3.364, 0.541 ns
power                                     147.84 mW             140.05 mW             140.54 mW
DEF                                       ``1b990c30``          ``06d75a0c``          ``5b691feb``
========================================  ====================  ====================  ====================

Release 2.0's layout closed at the first attempt with the grade's settings, and every own check passed on it. Release 3.0's first layout missed the core tree's skew (design review MF1), and the derivative's settings now put a buffer ahead of each early leaf in the ECO stage, as release 2.0's do. Its outline moved with the netlist (MF2). Trial D15 set the first delivery's core: its floorplan's 537 pins and die equalled those of the first delivery rebuilt at adf4003, but its core tree came out 3.26 to 3.69 ns at the tree step, the ECO stage put 471 buffers ahead of leaves and still found 345 early, and its record run was stopped. The rebuild without it gave run 68's DEF again.

Both layouts were rebuilt in the working clones once the read-pointer script had taken an option that no part set in the end, and gave the same DEFs (1b990c30, 06d75a0c), as release 1.1's placement did.

Release 4.0
-----------

The trials ran release 4.0's make rules on the mended copy in a working clone.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - trial
     - change
     - result
   * - M1
     - the mended copy with release 4.0's settings
     - the flow's ECO stage stopped (RSZ-3017) on lane 2's read-pointer bits, which missed hold in shift by 0.095 ns at ff on nets kept from repair (MF3); lane 2's tree behind its mux wanted a test tap 0.06 ns before the earliest
   * - M2
     - lane tree buffers joined to their fences
     - the buffers stood within 24 um of their loads, against 306 um, but the tap and the hold miss were the same
   * - M3
     - two delay cells in every read-pointer bit
     - hold +0.10 ns after the tree step; the power recovery stopped on a reset bound at 0.26 ns in shift, under its floor (MF4)
   * - M4
     - the recovery holds each endpoint that the flow left under the floor to its own slack less 0.01 ns, and may repair the reset trees
     - recovery passed with 49 cells resized; run 69 failed ``clocks`` (shift port skew 1.534 ns against 1.5), and the clock-tree check failed the core (0.676 ns) and lanes 1 and 2 (0.838, 0.703 ns) (MF5)
   * - M5
     - M4 without the fences
     - stopped at the spare plan once the lane trees' padding of weak cells was read from the layout
   * - M6
     - without the weakest clock cells, the core's leaf buffers in the ECO stage
     - run 73 failed ``clocks`` (lane 2's port skew 0.535 ns against 0.5); core insertion 3.686 ns, lane 2 skew 0.813 ns, lane 2's write-pointer bits 1.051 ns of skew; 103.78 mW
   * - M7
     - the first tree settings, two delay cells, the core's leaf buffers
     - run 74 failed ``clocks`` (shift port skew 1.565 ns); lane 1 skew 0.502 ns, every other check passed; 102.97 mW, 85 cells resized
   * - M8
     - M7 with leaf buffers ahead of the early lane drivers before the recovery, a test tap buffer every 800 um, and the logic that the reset ports reach kept by the recovery
     - the recovery stopped with 3, then 12, endpoints of the register port's read data under the floor and two slew misses
   
After M8 release 4.0's build went back to release 1.4's copy without the mend and to its first settings, recovery and output reference, so make rebuilds the signed-off layout.

Sign-off
--------

Run 71, ``make signoff-92m`` in a clean clone at a4cb5c1, rebuilt releases 1.1 to 1.4 and the grade to their digests and gave ``SIGNOFF PASS iqi-92m: 32 passed; not applicable: rebuilt, levels``; make exited 0 after 4,293 s, with the abstract comparison, the view reading, every own check and the property check on the mended copy passing (runs/excerpts/run71_signoff.txt). Run 75, the release bars on its build, gave ``SIGNOFF PASS`` with the report marked as a release (runs/excerpts/run75_release.txt). Run 72, ``make signoff-4stage`` in a clean clone at a27b57e, gave ``SIGNOFF PASS iqi-4stage: 32 passed; not applicable: rebuilt, levels``; make exited 0 after 4,589 s (runs/excerpts/run72_signoff.txt). Run 77, the release bars on its build, gave ``SIGNOFF PASS`` with the report marked as a release (runs/excerpts/run77_release.txt). Run 70 read release 1.4's sign-off parasitics on the working build (``--only parasitics``) for its Gray-bus table. Run 76, ``make signoff-lowpower`` in a clean clone at 9bb2548, after release 4.0's build had gone back to its first copy and settings, rebuilt its DEF to 7ac3dfd2 and gave ``SIGNOFF PASS iqi-lowpower: 32 passed; not applicable: rebuilt, levels``, with its fault on its own sources; make exited 0 after 3,693 s, with the output comparison, the abstract comparison, the view reading, every own check and ``make low-proof`` passing (runs/excerpts/run76_signoff.txt).

Not done: release 1.4 was not laid out again, and ``make signoff`` was not run again. Its build's inputs changed only in files that its stages do not read, and runs 71, 72 and 76 rebuilt its DEF to its digest.
