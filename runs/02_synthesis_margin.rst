Synthesis margin
================

The first placement of the full design at 13.02 ns missed setup by 2.08 ns with ideal clocks, on the noise stage's 40-bit accumulator (``g_stage[2].u_stage.cycle_count[5]`` to ``accumulator[39]``), a ripple-like adder of about 12 ns at ss. Synthesis had reported the clock met with 0.11 ns to spare by its own layout estimate, and had traded the rest for area. A second long path ran from the FIR result through saturation, the IIR difference and the barrel shift (-2.4 ns in the synthesis report).

Fixes:

* the FIR result is registered before the IIR step (RTL, the IIR and sum cycles move one cycle later inside the frame),
* synthesis times against 2.5 ns of extra setup uncertainty on every clock, so that it builds the long sums for speed.

==========================  ==============  =============
figure                      before          after
==========================  ==============  =============
synthesized cells           34,338          36,756
placed setup WNS (ideal)    -2.08 ns        +0.66 ns
placed setup TNS (ideal)    -16.25 ns       0
placed utilization          46.8%           46.6%
==========================  ==============  =============

Placement with scan flops, OCV derates and 0.4 ns uncertainty, before clock tree synthesis.
