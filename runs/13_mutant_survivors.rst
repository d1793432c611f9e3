Survivors of the mutant draw
============================

The sign-off ``mutants`` check of release 1.0 passed its bars, 27 of 30 over all modules and 17 of 20 in control logic, and six mutants survived. Each was worked through from the RTL, applied by hand to a scratch copy of it, and given a better test where the specification allows one. Commit 53ad891 adds the test-mode run (``+test=test_mode``) and a check in ``+test=resets``. The design is unchanged. Commit 43b83af later moved the strobe attempt that the test-mode run shares with the window run into one task, with the same results.

Killed
------

=====  ============================================================  ====================  =====================================================================
no.    mutant                                                        caught by             failing line on the mutated copy
=====  ============================================================  ====================  =====================================================================
13     ``clock_mux.sv``: lane 0's clock mux, test clock inverted     ``test_mode``         ``BENCH FAIL test mode, strobe at T0 + 15 with skews '{'h0, 'h2, 'h2, 'h2}: STATUS 0x00000010, expected events 0x00000100``
28     ``rotator.sv``: ``valid_partial`` never reset                 ``test_mode``         ``BENCH FAIL sample_valid rises without a release strobe``
102    ``register_port.sv``: ``settle_count[2]`` stuck at 1          ``resets``            ``BENCH FAIL pair 467 of run 2 is ec4feb401ed783f1, expected ed01ec1c1f8384d1``
=====  ============================================================  ====================  =====================================================================

The test-mode run first runs the block with every clock port on ``core_clk``, then sets ``test_mode`` and stops the lane and register clock ports. The interface document says that the lane and register domains then run on ``core_clk``, and the samples still match the model. Lane edges then coincide with core edges, so the release window of the specification is T0 + max(s) + 4 to T0 + min(s) + 14 in simulation, and the run strobes at both edges of it with each lane early and late in turn. With the test clock inverted at lane 0, that lane samples half a cycle late and the strobe at T0 + 15 is no longer refused. The run also compares the wait of a history read after a core reset in both modes: the bypass must end the reset exactly the two edges of the synchronizer earlier (a copy without the bypass fails with 0 cycles). It ends with every reset applied while the clock is stopped, as a tester applies them, and a new start. ``valid_partial`` without its reset keeps the valid of the pair that was in flight and lets it out at the first edge, without a release strobe. In operation that mutant can't be seen, because the reset synchronizer holds the internal reset for two edges after release, and ``valid_in`` is 0 during them.

With ``settle_count[2]`` stuck at 1 the register port settles in 8 cycles, not 16, and takes a request at the 13th register edge after a reset. The acknowledge still came after 16 cycles, so the host's check passed. The new check holds an OFFSET write through a register reset while pairs flow. The interface accepts nothing before the 17th register edge after a reset, the request then takes two core edges to cross, and the offset stage is four edges ahead of the output, so pairs that leave before the 7th core edge after that must keep the old offset. The design leaves at least 6 edges of margin.

Not killed
----------

=====  ==================================================================  ===================================================================
no.    mutant                                                              reason
=====  ==================================================================  ===================================================================
1      ``register_port.sv``: ``reg_ready`` stuck at 1 in ``take``          the acknowledge moves one register cycle earlier, within the interface's bounds
91     ``noise_source.sv``: the upper table's ``select1`` stuck at 1       only reads of an idle port that no output uses
105    ``register_block.sv``: ``accept`` inverted for ``access_write``     only the write enable of unselected SRAM ports between transfers
=====  ==================================================================  ===================================================================

Mutant 1. ``take`` already requires ``core_ready_seen && core_idle_seen``, which is exactly the condition that sets ``reg_ready``, one cycle later. So the mutant only lets ``take`` fire in the first cycle in which the core is seen idle, before ``reg_ready`` has risen. That cycle comes after ``settled`` only when a register reset lands while the core stays busy for more than 16 cycles, such as a history read that waits out a clearing pass with the request still held. A scratch run of that case showed the acknowledge exactly 20 ns earlier. The interface bounds the acknowledge (within 32 register cycles, none within 16 after a reset) and does not fix its cycle, so a check would have to copy the RTL's exact timing.

Mutant 91. In a lookup that uses the upper table, ``select1`` is already 1 in the design. In every other cycle the upper table's port-1 data is discarded, because ``segment`` takes it only when ``high_read``, the registered ``uniform[31]`` of that lookup, is 1. The wrapper's write bypass can differ only in those discarded cycles. What remains is port-1 reads of an idle macro. The sign-off command sets such mutants aside when its analysis finishes, which it does not on this design.

Mutant 105. With the condition inverted, ``access_write`` follows ``held_write`` in every cycle but the accept cycle. ``held_write`` changes only when the register port takes a request, at least three core edges before the accept, so at the accept edge the mutant holds the same value as the design, and keeps it while the transfer runs. Between transfers the core is idle, and every user of ``access_write`` (``write_strobe``, ``history_read_request``, the answers through ``bus_write``) is gated by ``executing``, ``bus_valid`` or ``answer_ready``, none of which is set then. What remains is ``web0`` of SRAM ports whose chip select is inactive.

Result
------

``signoff run --only design,bench,gatesim,coverage,mutants`` at commit 53ad891: bench 18 of 18 items, gate simulation 20 of 20, coverage 99.4% of lines and 97.6% of branches (97.2% before), mutants 29 of 30 and 18 of 20, with survivors 1, 91 and 105 above. The bench check took 43 s with its build. The new run takes about 0.06 s of wall time.

Weaknesses found
----------------

- An earlier version of the test-mode run applied a core reset alone while the clock was stopped and a history read waited. The register side then took a request at the first edge on a stale view of the core's ready level, and the core carried the read out twice with one acknowledge. A reset with the clock stopped is outside the 16-cycle minimum of the interface, and the run now applies every reset together, as a tester does. If a reset alone with the clock stopped becomes a supported use, the register port needs another look.
- The host's check of the 16 cycles after a reset looks at the acknowledge, not at when the request is taken, which is why mutant 102 had survived.
- In the first half of the test-mode run ``reg_clk`` comes from ``core_clk``, at 76.8 MHz rather than the stated 50 MHz, so that the reset bypass can be compared cycle for cycle.
