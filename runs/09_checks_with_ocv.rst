Clock tree and Gray bus checks with on-chip variation
=====================================================

The block has five clock trees that are judged (core_clk with 5,805 flip-flops and lane_clk0 to lane_clk3 with 298 each) and reg_clk, which is reported for information. Each lane passes its write pointer to core_clk and takes its read pointer back from it, each over a five-bit Gray bus into the first flop of a synchronizer. The targets hold at ss_100C_1v60 with the derates that the functional constraints set (0.95 early and 1.05 late on cells and nets, 0.90 and 1.10 on the SRAMs).

======================  ==========================================  =========
figure                  target at ss_100C_1v60                      limit (ns)
======================  ==========================================  =========
insertion delay         latest late clock arrival, core_clk         3.5
insertion delay         latest late clock arrival, each lane clock  3.0
clock skew              core_clk                                    0.6
clock skew              each lane clock                             0.5
Gray bit delay          launching clock pin to the synchronizer D   6.5
Gray bit-to-bit skew    over the five D pins of one bus             1.0
======================  ==========================================  =========

Cause
-----

Both checks measured something other than these targets. ``check-clock-tree`` took the derates off and read the slow corner alone, so its skew was the spread of nominal arrivals. ``check-gray`` took every bit at its late delay and its skew as the latest late delay less the fastest late one, so neither early arrivals nor the skew of the launch flops' own clocks counted. The constraints put ``set_false_path -hold`` on the pointer crossings, so a min report finds no path to the synchronizers and cannot stand in for the early arrival.

Fix
---

Both checks now keep the constraints' derates and time ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 in one session. Only the slow corner is judged, and the other two are printed beside it for information.

In ``check-clock-tree`` the insertion delay is the latest late clock arrival at a flip-flop clock pin. The raw skew is that arrival less the earliest early one over the clock's flip-flops. The judged skew credits each pair of flip-flops with the common path of their clocks (late less early arrival at the last pin that the two clock paths share) and takes the largest credited difference over every pair. It is worked out exactly, not from a sample of sinks. Each pin of the tree pairs the latest late sink behind one of its branches with the earliest early sink behind another. A brute-force pass over all pairs of lane_clk0 and lane_clk3 and over the 300 latest and 300 earliest core_clk sinks gave the same figures.

In ``check-gray`` the bit delay is still the delay from the launching clock pin to the synchronizer D at the late derate, now the later of the rise and the fall at D. Bit-to-bit skew is the latest late arrival at any of the five D pins less the earliest early arrival at any of them, both counted from the launching clock edge, so the launch flops' clock skew is part of it. Each pair of bits is credited with the common path of its two launch clocks as above. The early arrivals are read with ``report_arrival``. Once every figure is read, the hold exceptions of the pointer buses are lifted in the session, and each early arrival must match the data arrival of the hold path that ``report_checks -path_delay min`` then reports for the same transition. All 240 readings on run 12 matched within 0.000 ns.

Both checks stop with an error on a missing file or corner, a report they cannot parse, a missing or negative arrival, and on parasitics that do not fit the layout. The SPEF reader only warns where a SPEF names pins that the design lacks, so each corner's SPEF is read with its messages captured, and any such warning fails the check. Every driver on a measured clock path (the clock tree check) and every net on a measured Gray path (the Gray check) must also have parasitics in every corner. A time-out is caught by the make recipe as before.

Results on run 12
-----------------

Run 12's final DEF was checked with the sign-off parasitics of each corner. The clock tree check took 1 min 45 s and the Gray check 10 s.

.. list-table:: Clock trees at ss_100C_1v60
   :header-rows: 1

   * - clock
     - insertion before (ns)
     - skew before (ns)
     - insertion (ns)
     - raw skew (ns)
     - skew (ns)
     - result
   * - core_clk
     - 3.186
     - 0.328
     - 3.345
     - 0.630
     - 0.584
     - pass
   * - lane_clk0
     - 1.805
     - 0.064
     - 1.895
     - 0.245
     - 0.126
     - pass
   * - lane_clk1
     - 1.397
     - 0.055
     - 1.467
     - 0.195
     - 0.101
     - pass
   * - lane_clk2
     - 1.498
     - 0.116
     - 1.573
     - 0.264
     - 0.171
     - pass
   * - lane_clk3
     - 1.654
     - 0.092
     - 1.737
     - 0.256
     - 0.156
     - pass
   * - reg_clk
     - 1.327
     - 0.041
     - 1.394
     - 0.174
     - 0.095
     - info

The figures before are those of the old check, without derates. Note that core_clk passes on its credited skew by 16 ps and that its raw skew is over the limit. The pair that sets it is a late clock pin in u_noise_source and an early one in stage 0, whose clock paths part at clkbuf_1_0_0_core_clk/Y (credit 0.046 ns). At tt_025C_1v80 and ff_n40C_1v95 the core_clk skew is 0.307 ns and 0.192 ns.

.. list-table:: Gray buses at ss_100C_1v60
   :header-rows: 1

   * - bus
     - delay before (ns)
     - skew before (ns)
     - delay (ns)
     - raw skew (ns)
     - skew (ns)
     - result
   * - lane 0 write pointer
     - 0.943
     - 0.043
     - 0.943
     - 0.335
     - 0.202
     - pass
   * - lane 0 read pointer
     - 1.954
     - 0.366
     - 2.114
     - 1.006
     - 0.731
     - pass
   * - lane 1 write pointer
     - 0.970
     - 0.112
     - 0.970
     - 0.363
     - 0.226
     - pass
   * - lane 1 read pointer
     - 2.200
     - 0.665
     - 2.200
     - 1.222
     - 0.960
     - pass
   * - lane 2 write pointer
     - 0.936
     - 0.035
     - 0.936
     - 0.321
     - 0.216
     - pass
   * - lane 2 read pointer
     - 2.128
     - 0.841
     - 2.128
     - 1.258
     - 1.024
     - FAIL
   * - lane 3 write pointer
     - 0.933
     - 0.068
     - 0.933
     - 0.339
     - 0.235
     - pass
   * - lane 3 read pointer
     - 2.190
     - 0.674
     - 2.190
     - 1.132
     - 0.860
     - pass

The figures before are the old late-only ones. The lane 0 read pointer delay rose from 1.954 ns to 2.114 ns because the old check read the path with the worst slack, which at bit 0 is the fall at D, while the rise arrives later. The lane 2 read pointer bus fails, as the read pointer buses were expected to before their layout was changed (run 13). Its skew is set by bit 2 late and bit 0 early, whose launch clock paths part at clkbuf_7_0_0_core_clk/X (credit 0.234 ns). The read pointer buses of lanes 1 and 3 pass with 40 ps and 140 ps to spare. At the other corners every bus is within the limits (the largest skew is 0.468 ns at tt_025C_1v80).

Some lines of the reports::

  core_clk   ss_100C_1v60       5805      3.345  3.500    0.630  0.584  0.600  pass
  lane 2 read pointer    ss_100C_1v60  2.128 (bit 2)     5.282     4.024     1.258   1.024  FAIL
  early arrivals: 240 read, all within 0.000 ns of report_checks -path_delay min with the hold exceptions lifted
  gray buses: 1 of 24 failed

Bad inputs
----------

Each changed check was run on inputs made wrong on purpose, with the same command and log handling as its make target, in a scratch folder outside the repository. The parasitics of another layout were those of an earlier layout's sign-off run, with 47,464 nets against run 12's 48,234.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - check
     - bad input
     - result
   * - ``check-clock-tree``
     - skew limit of 0.55 ns for core_clk
     - core_clk fails (0.584 ns credited), "clock tree: FAIL, 1 clock(s) over their limits at ss_100C_1v60"; exit 1
   * - ``check-clock-tree``
     - parasitics of another layout in every corner
     - "does not match", 5000 warnings from the SPEF reader on the ss_100C_1v60 file; exit 1
   * - ``check-clock-tree``
     - tt_025C_1v80 parasitics without the net of clkbuf_leaf_18_core_clk/X
     - "no parasitics at tt_025C_1v80 on the clock net of clkbuf_leaf_18_core_clk/X"; exit 1
   * - ``check-clock-tree``
     - no ff_n40C_1v95 parasitics
     - "cannot read" the ff_n40C_1v95 parasitics; exit 1
   * - ``check-clock-tree``
     - a time-out of 3 s
     - "clock tree: timed out"; exit 1
   * - ``check-gray``
     - parasitics of another layout in every corner
     - "does not match", 3001 warnings from the SPEF reader on the ss_100C_1v60 file; exit 1
   * - ``check-gray``
     - tt_025C_1v80 parasitics without the net of clkbuf_leaf_18_core_clk/X
     - "no parasitics at tt_025C_1v80 on net clknet_leaf_18_core_clk", a net on the lane 1 read pointer's launch clock; exit 1
   * - ``check-gray``
     - no ff_n40C_1v95 parasitics
     - "cannot read" the ff_n40C_1v95 parasitics; exit 1
   * - ``check-gray``
     - a time-out of 3 s
     - "gray buses: timed out"; exit 1

Before the SPEF messages and the parasitics of each corner were checked, both checks ran through on tt_025C_1v80 parasitics of another layout without a word and printed wrong figures for that corner (a core_clk skew of 1.080 ns at tt_025C_1v80). The annotation report that the clock tree check used to read covers one corner only, and the Gray check did not look at parasitics at all.

The Gray check was also run on run 12's placed DEF without parasitics, as ``check-gray`` does by default. It passes with ideal clocks, where no credit is taken.

Not checked
-----------

The make targets themselves were not run, since their build folder was in use by another run. The checks were called with the commands of their recipes, which did not change. The launch clock paths in the Gray check are read once from the path search and serve all three corners, so a clock path that differs between corners would be credited by the slow corner's pins. Flip-flops of opposite clock edges get no credit against each other in the clock tree check. Every flip-flop of run 12 is clocked on the rising edge, and the SRAMs, whose clock pins also take the falling edge of core_clk, are no sinks of the tree.
