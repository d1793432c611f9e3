Sign-off run on the final scripts
=================================

Run 12 is ``make signoff`` from a clean build at commit e5697a8, the first with the placement stage's own supply and macro checks: synthesis to the hand-off views, the whole sign-off run in 31 minutes, then the project's own checks.

Verdict: SIGNOFF OPEN. 29 checks pass, among them DRC (no marker), LVS, slack in func and shift at all three corners, clocks, electrical, power, IR drop, mutants, coverage, gatesim and the record check against runs/signoff.csv (22 of 22 figures within 2%). The one open check is ``rtl``, listed in signoff/pending (record 5). ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have nothing to judge. Every own check passes (floorplan, Gray buses, clock trees, scan shift, four-state reset).

The layout is the same as run 10's: the supply connection added after placement changed no cell, and every figure of record 6 came out again (setup +2.01 ns, hold +0.102 ns, 127.6 mW, 0.045% IR drop, 45,558 cells). Excerpts of the reports are in ``runs/excerpts/run12_*.txt``.
