Whole sign-off on a clean rebuild
=================================

Run 10 is ``make signoff`` from a clean build at commit 9e7e1ac: synthesis to GDS with the ECO stage and the hand-off views in about 3 minutes on 8 threads, then the whole sign-off run in 36 minutes (DRC alone 32 minutes), then the project's own checks.

Verdict: SIGNOFF FAIL, 28 checks passed, ``rtl`` and ``record`` failed, and ``frozen``, ``rebuilt``, ``levels`` and ``faults`` had nothing to judge. DRC found no marker and LVS passed with the GDS stream fixed (record 5). ``rtl`` stopped with an error because the rotator's sum register was listed as moved, while the check's random runs never move the sample output (record 5); the entry was taken out again and the item listed in signoff/pending. ``record`` needs runs/signoff.csv, which a run with ``--record`` wrote afterwards.

Main figures, from the sign-off report and the project's checks (excerpts in ``runs/excerpts/run10_*.txt, since replaced by the identical run12_*.txt``):

==================================  ==================================
figure                              run 10
==================================  ==================================
setup slack, worst                  +2.01 ns (func, ss_100C_1v60)
setup slack, shift                  +2.12 ns (ss_100C_1v60)
hold slack, worst                   +0.102 ns (ff_n40C_1v95)
core_clk insertion, skew (ss)       3.19 ns, 0.33 ns
lane clocks insertion, skew (ss)    1.40 to 1.81 ns, at most 0.12 ns
Gray buses, worst bit, worst skew   2.20 ns, 0.84 ns
power, workload                     127.6 mW (SRAMs 60.1 mW, estimate)
IR drop                             0.045%
cells routed, utilization           45,558, 47.6%
wire length                         2.84 m
==================================  ==================================

Not run on this layout: the clock trees and timing views at a chip level, and density fill, which the block's checks do not ask for.
