Clock trees
===========

The tree builder's default leaves gave a core_clk tree 12 to 14 levels deep with 3.98 ns of insertion delay at ss, against the budget of 3.5 ns (setup +1.14 ns, hold +0.07 ns). Leaves of 16 flops and a skew bound of 0.3 ns brought the core tree within budget.

Shift mode then failed hold at sign-off by 0.94 ns on 115 endpoints. The clock multiplexers' test inputs were tapped at the leaves of the core tree, so in shift mode the lane and register flip-flops were clocked about 1.5 ns after the core flip-flops. The test inputs are now taken off core_clk while its tree is built, then joined through a buffer chain at the point of the core trunk that arrives early by the delay of the multiplexer and its own tree. With the taps on the trunk the core skew rose to 0.524 ns, from long branches to the taps, and a buffer beside each tap cured that.

An unbuffered 1.3 mm branch to a tap left 11 clock pins over the 0.75 ns slew limit at ss, and 13 clock pins at 153.6 ps against the 150 ps limit at the typical corner. Repeaters every 500 um on that branch and a tree aim of 0.13 ns clock slew cleared both.

=====================  ==============  ==============  ==============
figure (ss_100C_1v60)  default leaves  16-flop leaves  final
=====================  ==============  ==============  ==============
core_clk insertion     3.98 ns         2.79 ns         2.97 ns
core_clk skew          not measured    0.38 ns         0.35 ns
lane clock insertion   not measured    not measured    1.31 to 2.26 ns
lane clock skew        not measured    not measured    at most 0.115 ns
shift hold (sign-off)  not measured    -0.94 ns        +0.088 ns
=====================  ==============  ==============  ==============

The final figures come from the project's clock-tree check on the routed design with the sign-off command's parasitics, on the run that reached GDS before the main build.
