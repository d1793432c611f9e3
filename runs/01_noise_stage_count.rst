Noise stage count
=================

The number of noise stages was set at the first synthesis by the plan's rule: the count whose placed design comes nearest 36,000 cells and eight SRAMs, judged by the larger of the two relative differences. Each count was synthesized from the same RTL with only ``NOISE_STAGES`` changed (synthesis at ss_100C_1v60, 13.02 ns, registers kept). The three-stage design was also placed, and the placed counts of the other two are scaled from it by their synthesized counts, since the three-stage floorplan does not fit four stages.

==============  ===========  ============  ======  ==================  ================
NOISE_STAGES    synthesized  placed        SRAMs   cell difference     larger difference
==============  ===========  ============  ======  ==================  ================
2               31,041       about 34,400  6       4%                  25% (SRAMs)
3               33,662       37,367        8       4%                  4%
4               36,244       about 40,200  10      12%                 25% (SRAMs)
==============  ===========  ============  ======  ==================  ================

These figures come from the first synthesis, before the synthesis margin of the next record. Three stages are kept. After that margin the three-stage design synthesizes to 36,756 cells and places to 40,322 cells without taps (12% over the planned size, still the nearest by the rule, since two and four stages miss the SRAM count by 25%).
