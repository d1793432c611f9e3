Layout runs
===========

One row per run that decided something. WNS and TNS are setup figures at ss_100C_1v60 and hold the smallest hold slack, over func and shift, from the flow's own timing unless marked (s) for the sign-off command's. Overflow is global-route overflow, DRC the router's violations and, where named, the sign-off DRC deck. Area is the count of placed cells without taps and fill, with the utilization as the plan defines it. Runs 3 to 8 were made in a separate build folder from the scripts as they then were; runs 9, 10 and 12 are the project's own build. A whole run on run 10's layout with the figures recorded (run 11) was stopped during DRC to make run 12 on the final scripts, and decided nothing. Each record named in the last column is a file of this folder.

===  =====================================  ======================  =========  ========  ==========  ============  ===============  ===================  ======
run  what changed                           stage reached           WNS (ns)   TNS (ns)  hold (ns)   overflow      DRC              area                 record
===  =====================================  ======================  =========  ========  ==========  ============  ===============  ===================  ======
1    first placement at 13.02 ns            placement               -2.08      -16.25    not timed   not routed    not routed       37,367 cells, 46.8%  2
2    synthesis margin, FIR result register  placement               +0.66      0         not timed   not routed    not routed       40,322 cells, 46.6%  2
3    clock trees, fences of flops only      global route (stopped)  +0.31      0         +0.10       4,296 tracks  not reached      not measured         3
4    loose guide regions                    detailed route          +0.22      0         +0.03       1,630 edges   0                not measured         3
5    default tree leaves                    GDS                     +1.14      0         +0.07       0             0                not measured         4
6    fences with gates, 16-flop leaves      GDS                     +1.31      0         -0.94 (s)   0             0                not measured         4
7    test clock taps on the core trunk      GDS                     +1.32 (s)  0         -0.054 (s)  0             0                not measured         4
8    clock repeaters, slew margin, ECO      GDS                     +2.04 (s)  0         +0.088 (s)  0             0, deck 0 (s)    45,569 cells, 47.2%  4
9    main build, first whole sign-off run   GDS                     +2.01 (s)  0         +0.10 (s)   0             0, deck stopped  45,558 cells, 47.6%  5
10   GDS stream with full LEF paths         GDS                     +2.01 (s)  0         +0.10 (s)   0             0, deck 0 (s)    45,558 cells, 47.6%  6
12   placement supply and macro checks      GDS                     +2.01 (s)  0         +0.10 (s)   0             0, deck 0 (s)    45,558 cells, 47.6%  8
13   rotator scopes, read-pointer layout    GDS                     +0.46 (s)  0         +0.094 (s)  not recorded  not recorded     not measured         10
14   clock rules on every level, slew 0.16  GDS                     +2.15 (s)  0         +0.075 (s)  not recorded  not recorded     45,514 cells, 47.6%  10
15   closing run at 93cb782, clean clone    sign-off                +2.15 (s)  0         +0.075 (s)  as run 14     deck 0 (s)       45,514 cells, 47.6%  10
16   core tree slew aim 0.18 ns             GDS                     +0.33 (s)  0         +0.085 (s)  1 soft edge   0                44,520 cells, 47.2%  10
17   closing run at 7ca1443, clean clone    sign-off                +0.33 (s)  0         +0.085 (s)  as run 16     0, deck 0 (s)    44,520 cells, 47.2%  10
18   release 1.0 at 40e9d28, clean clone    sign-off                +0.33 (s)  0         +0.085 (s)  as run 16     0, deck 0 (s)    44,520 cells, 47.2%  11
19   release 1.0 at 82021ef, clean clone    sign-off                +0.33 (s)  0         +0.085 (s)  as run 16     0, deck 0 (s)    44,520 cells, 47.2%  11
20   extraction as sign-off, one ECO round  GDS                     +0.35      0         +0.086      1 soft edge   0                44,578 cells, 47.2%  12
21   release 1.1 at 53ad891, clean clone    sign-off                +0.35 (s)  0         +0.086 (s)  as run 20     0, deck 0 (s)    44,578 cells, 47.2%  12, 13
22   release 1.1 at 43b83af, clean clone    sign-off                +0.35 (s)  0         +0.086 (s)  as run 20     0, deck 0 (s)    44,578 cells, 47.2%  12
E1   ECO gates at the centre of their pins  GDS                     +0.35      0         +0.09       not recorded  0                44,613 cells, 47.2%  15
E2   ECO gates beside their loads           GDS                     +0.35      0         +0.09       not recorded  0                44,613 cells, 47.2%  15
E3   ECO nets repaired, cells placed again  legalization (failed)   not timed                        not routed    not routed       44,626 cells         15
23   release 1.2 ECO, first sign-off        sign-off                +0.35 (s)  0         +0.086 (s)  not recorded  0, deck 0 (s)    44,626 cells, 47.2%  15
24   ECO names escaped, --record            sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    44,626 cells, 47.2%  15
25   release 1.2 at fd7e690, clean clone    sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    44,626 cells, 47.2%  14, 15
26   ECO make rules at 5034747, clone       sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    44,626 cells, 47.2%  15
S1   spares, first plan                     legalization (failed)   not timed                        not routed    not routed       966 spare cells      16
27   spares, first plan, first sign-off     sign-off                +0.34      0         +0.09       not recorded  0, deck 0 (s)    45,602 cells         16
S2   no spare under routed met1             GDS                     +0.35      0         +0.09       not recorded  0                980 spare cells      16
S3   clusters within 40 um                  GDS                     +0.35      0         +0.09       not recorded  0                1,008 spare cells    16
28   clusters pruned, 59, sign-off          sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  16
29   release 1.3 at dfed4db, clean clone    sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  16
30   release 1.3 at 9544cf5, clean clone    sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  16
31   --record on run 28's build             sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  16
32   release 1.2 target at 2c75ea1, clone   sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    44,626 cells, 47.2%  15, 16
33   release 1.3 target at 0b2204e, clone   sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  17
R1   revision script, first trial           ECO edit (stopped)      not timed                        not routed    not routed       0 cells changed      17
R2   revision, router's own antenna cure    detailed route          not timed                        not recorded  0                1 diode added        17
R3   revision by a mux on the or2's net     GDS                     +0.35      0         +0.09       not recorded  0                0 cells changed      17
R4   revision by o21ai and inverter         GDS                     +0.35      0         +0.09       not recorded  0                0 cells changed      17
R5   wires kept where a net gains a pin     GDS                     +0.35      0         +0.09       not recorded  0                0 cells changed      17
R6   guides of new nets on met2 to met4     detailed route          not timed                        not recorded  not recorded     415 nets rerouted    17
R7   guides of new nets on met3 to met4     detailed route          not timed                        not recorded  not recorded     450 nets rerouted    17
R8   touched nets routed first              detailed route          not timed                        not recorded  not recorded     307 nets rerouted    17
R9   routing without timing                 detailed route          not timed                        not recorded  not recorded     418 nets rerouted    17
P1   part: connections inside c07 alone     detailed route          not timed                        not recorded  not recorded     2 nets rerouted      17
P2   part: read-data cut alone              detailed route          not timed                        not recorded  not recorded     251 nets rerouted    17
P3   part: select taps alone                detailed route          not timed                        not recorded  not recorded     119 nets rerouted    17
34   release 1.4, working build             sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  17
35   release 1.4 at b65cf62, clean clone    sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  17
36   release 1.4 at a803b56, clean clone    sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  17
37   release 1.3 target at a803b56, clone   sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  17
38   --record on run 34's build, --only     sign-off (partial)      +0.35 (s)  0         +0.087 (s)  not recorded  not run          45,452 cells, 47.3%  17
H1   release 1.4 hand-off at d2578e7        hand-off                not timed                        not recorded  not recorded     45,452 cells         18
39   grade 1: synthesis at 10.85 ns         sign-off                +0.49 (s)  0         +0.063 (s)  3 gcells      0, deck 0 (s)    49,102 cells         18
40   grade 2: tree cells, clock-pin slew    GDS                     +0.78      0         +0.058      3 gcells      0                47,571 cells         18
G3a  grade 3: tree skew bound 0.15 ns       GDS, spare plan failed  +0.38      0         +0.080      not recorded  0                43,784 placed        18
G3b  grade 3: tree slew aim 0.15 ns         clock tree (stopped)    not timed                        not routed    not routed       43,784 placed        18
G3c  grade 3: tree without data paths       route (stopped)         not timed                        not recorded  not recorded     43,784 placed        18
G3d  as G3c, skew bound 0.2 ns              route (stopped)         not timed                        not recorded  not recorded     43,784 placed        18
G3e  grade 3: tree skew bound 0.2 ns        ECO (stopped)           not timed                        not recorded  not recorded     43,784 placed        18
G3f  grade 3: tree skew bound 0.25 ns       route (stopped)         not timed                        not recorded  not recorded     43,784 placed        18
G4a  grade 4: leaf sizes for skew           ECO (stopped)           +0.78      0         +0.051      3 gcells      0                43,784 placed        18
G4b  grade 4: delay cells as early leaves   ECO (stopped)           +0.79      0         +0.038      3 gcells      0                43,784 placed        18
K1   release 1.4 at ba92e07, clone          sign-off (stopped)      not timed                        not recorded  not recorded     45,452 cells         18
41   grade 4: buffer ahead of early leaves  sign-off                +0.78 (s)  0         +0.058 (s)  3 gcells      0, deck 0 (s)    47,618 cells, 48.0%  18
K2   release 2.0 at c0f6c57, clone          sign-off (stopped)      not timed                        not recorded  not recorded     47,618 cells         18
42   release 2.0 at 5760f66, clean clone    sign-off                +0.78 (s)  0         +0.058 (s)  3 gcells      0, deck 0 (s)    47,618 cells, 48.0%  18
43   --release on run 42's build            sign-off                +0.78 (s)  0         +0.058 (s)  3 gcells      0, deck 0 (s)    47,618 cells, 48.0%  18
44   release 1.4 at c0f6c57, clean clone    sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  18
D1   derivative: tables east (trial A)      GDS                     +0.157     0         +0.055      229 edges     0                not measured         19
D2   derivative: tables west (trial B)      route (stopped)         +0.35      0         +0.02       803 edges     not reached      not measured         19
D3   D1 with gaps of 70.6 um                GDS                     +0.652     0         +0.026      11 edges      0                not measured         19
D4   D3, register port west of the tables   detailed route          +1.02      0         +0.07       8 edges       0                43,803 placed        19
D5   D4 in the main build (e8cddd4)         GDS, partial sign-off   +1.017     0         +0.069      not recorded  0                not measured         19
D6   lane clock buffers join their fence    GDS                     +0.817     0         +0.066      not recorded  0                not measured         19
D7   and move to their loads' centre        GDS                     +1.045     0         +0.032      3 edges       0                47,159 routed        19
A1   antenna step on D5's final layout      antenna step            not timed                        not recorded  0                1 buffer             19
45   derivative at 7c35961, working build   sign-off                +1.04 (s)  0         +0.032 (s)  3 edges       0, deck 0 (s)    48,013 cells, 47.1%  19
46   release 2.0 at 7c35961, clean clone    sign-off                +0.78 (s)  0         +0.058 (s)  3 gcells      0, deck 0 (s)    47,618 cells, 48.0%  19
K3   release 3.0 at b48ccbd, clone          sign-off (stopped)      not timed                        not recorded  not recorded     not measured         19
D8   tree without the weakest cells         GDS, own checks         +1.171     0         +0.051      not recorded  0                43,803 placed        19
D9   tree slew aim 0.20 ns                  clock tree              +1.30      0         +0.10       not routed    not routed       43,803 placed        19
D10  tree of cells of size 8 and up         ECO, tree check         +1.592     0         +0.091      not recorded  0                43,803 placed        19
D11  D8 with a skew bound of 0.2 ns         ECO (stopped)           not timed                        not recorded  not recorded     43,803 placed        19
D12  D8 with no skew on purpose             clock tree              as D8                            not routed    not routed       43,803 placed        19
D13  D8 with no skew spent on data paths    clock tree              as D8                            not routed    not routed       43,803 placed        19
47   release 1.4 at 326b8cd, clean clone    sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  19
48   --record on D10's layout, --only       sign-off (partial)      +1.59 (s)  0         +0.090 (s)  not recorded  not run          47,571 cells, 47.1%  19
K4   release 3.0 at 326b8cd, clone          sign-off (stopped)      not timed                        not recorded  not recorded     not measured         19
49   release 3.0 at 690a329, clean clone    sign-off, faults error  +1.59 (s)  0         +0.090 (s)  not recorded  0, deck 0 (s)    47,571 cells, 47.1%  19
50   --release on run 49's build            sign-off, faults error  +1.59 (s)  0         +0.090 (s)  not recorded  0, deck 0 (s)    47,571 cells, 47.1%  19
51   faults alone on run 49's build         sign-off (partial)      not timed                        not recorded  not run          4 faults caught      19
52   --release again on run 49's build      DRC (stopped)           not timed                        not recorded  not finished     47,571 cells         19
53   release 3.0 at adf4003, clean clone    sign-off                +1.59 (s)  0         +0.090 (s)  not recorded  0, deck 0 (s)    47,571 cells, 47.1%  19
54   release 2.0 at adf4003, clean clone    sign-off                +0.78 (s)  0         +0.058 (s)  3 gcells      0, deck 0 (s)    47,618 cells, 48.0%  19
55   --release on run 53's build            sign-off                +1.59 (s)  0         +0.090 (s)  not recorded  0, deck 0 (s)    47,571 cells, 47.1%  19
56   release 1.4 at adf4003, clean clone    sign-off                +0.35 (s)  0         +0.087 (s)  not recorded  0, deck 0 (s)    45,452 cells, 47.3%  19
57   power of release 1.4, --only power     sign-off (partial)      not timed                        not recorded  not run          45,452 cells         20
B1   revision RTL, bench alone              sign-off (partial)      not timed                        not routed    not routed       4 bench runs failed  20
P0   revision RTL before the reset term     placement               +0.30      0         not timed   not routed    not routed       46.4% placed         20
58   first revision layout, --record        sign-off                +1.42 (s)  0         +0.089 (s)  none          0, deck 0 (s)    102.87 mW (s)        20
L1   gate move and downsizing to 0.70 ns    ECO                     +0.647     0         +0.103      none          not recorded     4,618 resized        20
L2   downsizing to 0.75 ns                  ECO, power              +0.629     0         +0.104      none          not recorded     101.97 mW (s)        20
L3   downsizing, rounds of setup repair     ECO                     +0.732     0         +0.103      none          not recorded     4,621 resized        20
59   L3's layout, --record                  sign-off (stopped)      +0.73 (s)  0         +0.103 (s)  none          not finished     electrical failed    20
60   release 4.0 at c8116db, clean clone    flow (stopped)          not timed                        not recorded  not reached      not measured         20
61   L3's layout, --record, --only          sign-off (partial)      +0.73 (s)  0         +0.103 (s)  none          not run          101.99 mW (s)        20
L4   L3 with slew and load repair           ECO                     +0.732     0         +0.104      none          not recorded     4,631 resized        20
62   final revision layout (L4's DEF)       sign-off                +0.73 (s)  0         +0.104 (s)  none          0, deck 0 (s)    102.05 mW (s)        20
63   run 62's layout, --record, --only      sign-off (partial)      +0.73 (s)  0         +0.104 (s)  none          not run          44,505 cells         20
64   release 4.0 at 4d770be, clean clone    sign-off                +0.73 (s)  0         +0.104 (s)  none          0, deck 0 (s)    44,505 cells, 47.4%  20
65   --release on run 64's build            sign-off                +0.73 (s)  0         +0.104 (s)  none          0, deck 0 (s)    44,505 cells, 47.4%  20
66   release 3.0 on the mended copy         sign-off, bench failed  +1.28 (s)  0         +0.032 (s)  not recorded  not run          140.05 mW (s)        21
67   release 2.0 on the mended copy         sign-off (partial)      +0.69 (s)  0         +0.042 (s)  not recorded  not run          147.84 mW (s)        21
68   release 3.0 with core leaf buffers     sign-off (partial)      +1.28 (s)  0         +0.032 (s)  not recorded  not run          140.54 mW (s)        21
D15  release 3.0 in its first core          ECO, record stopped     +0.65      0         +0.069      not recorded  not recorded     471 leaf buffers     21
M1   release 4.0 on the mended copy         ECO (stopped)           +0.58      0         -0.095      not recorded  0                not measured         21
M2   lane buffers in their fences           ECO (stopped)           +0.42      0         -0.079      not recorded  not recorded     not measured         21
M3   two read-pointer delay cells           power recovery failed   +0.26      0         +0.085      not recorded  not recorded     not measured         21
69   M4, --only                             sign-off, clocks fail   +0.26 (s)  0         +0.103 (s)  not recorded  not run          101.82 mW (s)        21
70   release 1.4's parasitics, --only       sign-off (partial)      not timed                        not recorded  not run          45,452 cells         21
M5   M4 without fences                      spares (stopped)        not timed                        not recorded  not recorded     not measured         21
71   release 2.0 at a4cb5c1, clean clone    sign-off                +0.69 (s)  0         +0.042 (s)  not recorded  0, deck 0 (s)    48,182 cells, 47.6%  21
72   release 3.0 at a27b57e, clean clone    sign-off                +1.28 (s)  0         +0.032 (s)  not recorded  0, deck 0 (s)    48,647 cells, 47.6%  21
73   M6, --only                             sign-off, clocks fail   +0.73 (s)  0         +0.113 (s)  not recorded  not run          103.78 mW (s)        21
74   M7, --only                             sign-off, clocks fail   +0.67 (s)  0         +0.102 (s)  not recorded  not run          102.97 mW (s)        21
M8   M7, lane leaf buffers, tap step        power recovery failed   +0.54      0         +0.100      not recorded  not recorded     not measured         21
75   --release on run 71's build            sign-off                +0.69 (s)  0         +0.042 (s)  not recorded  0, deck 0 (s)    48,182 cells, 47.6%  21
76   release 4.0 at 9bb2548, clean clone    sign-off                +0.73 (s)  0         +0.104 (s)  not recorded  0, deck 0 (s)    44,505 cells, 47.4%  21
77   --release on run 72's build            sign-off                +1.28 (s)  0         +0.032 (s)  not recorded  0, deck 0 (s)    48,647 cells, 47.6%  21
78   mend by ECO on release 4.0, --only     sign-off (partial)      +0.73 (s)  0         +0.104 (s)  not recorded  0                96 cells added       22
79   run 78's layout, --record, --only      sign-off (partial)      +0.73 (s)  0         +0.104 (s)  not recorded  not run          44,591 cells, 47.4%  22
80   release 4.0 at 0d55c52, clean clone    sign-off                +0.73 (s)  0         +0.104 (s)  not recorded  0, deck 0 (s)    44,591 cells, 47.4%  22
81   --release on run 80's build            sign-off                +0.73 (s)  0         +0.104 (s)  not recorded  0, deck 0 (s)    44,591 cells, 47.4%  22
82   release 4.0 at 1d537c8, clean clone    sign-off                +0.73 (s)  0         +0.104 (s)  not recorded  0, deck 0 (s)    44,591 cells, 47.4%  22
83   release 4.0 at 410808b, clean clone    sign-off                +0.73 (s)  0         +0.104 (s)  not recorded  0, deck 0 (s)    44,591 cells, 47.4%  22
===  =====================================  ======================  =========  ========  ==========  ============  ===============  ===================  ======

``runs/signoff.csv`` is generated: the sign-off command writes it with ``--record``. It holds the main figures of run 16's layout, recorded by a run of the design, bench, size, layout, timing, power and constraint checks on that layout, and the sign-off check ``record`` holds later runs to it within 2%. Runs 17, 18 and 19 rebuilt the same layout in clean clones. The release bars (``signoff run --release``) were applied to the builds of runs 17 and 19 and passed (runs/excerpts/run17_release.txt, run19_release.txt). Runs 20 to 22 have a new layout, since the ECO stage acted on the new parasitics, and the record checks of runs 21 and 22 still held all 22 figures within 2%, so the file was not renewed. The release bars were applied to the builds of runs 21 and 22 (runs/excerpts/run21_release.txt, run22_release.txt). Runs E1 to E3 are trials of the ECO script on run 22's layout, from the flow's own timing (E1 and E2 routed clean but missed the slew limit by up to 2.76 ns, E3 failed legalization), and runs 23 to 26 are release 1.2, the ECO on run 22's layout, judged by the ECO configuration (name ``iqi-eco``). Its figures were recorded by run 24 (runs/excerpts/run24_record.txt) as rows of their own in ``runs/signoff.csv``, beside release 1.1's, which stay as they were. The release bars were applied to the build of run 25 and passed (runs/excerpts/run25_release.txt). Runs S1 to S3 and 27 to 30 are release 1.3, the spare cells on run 25's layout, judged by the spare configuration (name ``iqi-spares``). S1 to S3 are trials of the plan and the ECO script, from the flow's own timing, with the count of spare and tie cells in the area column. The rows of ``iqi-spares`` in ``runs/signoff.csv`` were first copied from ``iqi-eco``'s, so that the record checks of runs 28 to 30 held release 1.3 to release 1.2's figures, and were then renewed with ``--record`` by run 31 on run 28's build, the same DEF as run 30 (runs/excerpts/run31_record.txt). Run 32 is ``make signoff-release-1.2`` in a clean clone at 2c75ea1, on release 1.2's own configuration: SIGNOFF PASS with 32 checks, every own check and the property check passing, in 51 minutes, with the ECO DEF 2fc415f4 (runs/excerpts/run32_signoff.txt). Run 33 is ``make signoff-release-1.3`` in a clean clone at 0b2204e, on release 1.3's own configuration, with the same DEF as run 30 (runs/excerpts/run33_signoff.txt). Runs R1 to R5 and 34 to 37 are release 1.4, the metal-only ID revision on run 33's layout, judged by the configuration ``signoff/iqi_1_4.toml`` (name ``iqi-1.4``). R1 to R5 are trials of the change's script, from the flow's own timing, with the cells that the change altered in the area column. R6 to R9 (router settings) and P1 to P3 (part of the change) ran a scratch copy of the script in scratch folders, without timing, and give the nets rerouted against run 33's DEF in the area column, counted by a scratch comparison of the DEFs' wiring, which gave 307 for R5 as the sign-off ``frozen`` check did. Their logs were not kept. The rows of ``iqi-1.4`` in ``runs/signoff.csv`` were first copied from ``iqi-spares``'s, so that the record checks of runs 34 to 36 held release 1.4 to release 1.3's figures, and were renewed with ``--record`` by run 38 on run 34's build, the same DEF as run 36, with the checks that give the recorded figures alone (runs/excerpts/run38_record.txt); the rows of the other names stayed as they were. Run 37 is ``make signoff-release-1.3`` again at the commit of run 36.

Runs 39 to 43, the trials G3a to G4b and the stopped runs K1 and K2 are release 2.0, the 92.16 MHz grade of release 1.4, judged by its own configuration (name ``iqi-92m``, record 18). The WNS of the grade's trials is the ECO stage's own setup slack, and their area column gives the placed cells where the trial did not reach the final layout. The rows of ``iqi-92m`` in ``runs/signoff.csv`` were written with ``--record`` by run 41, the first grade build that passed every other check. Run 44 is ``make signoff`` for release 1.4 at the head after the grade's last flow change, and run H1 release 1.4's hand-off built at d2578e7, which run 44's hand-off was compared with.

Runs D1 to D13, A1 and 45 to 56 are release 3.0, the four-stage derivative in an outline of its own, judged by its own configuration (name ``iqi-4stage``, record 19). D1 to D4 are the floorplan trials, whose WNS is the ECO stage's or the router's own setup slack and whose overflow column counts global-route edges at the adjusted capacity (every one with free tracks). D2 was stopped in detailed routing once its global-route figures were read. D5 to D13 are closure runs and clock-tree trials, A1 the antenna step on D5's final layout, and K3 and K4 clean starts of ``make signoff-4stage`` that were stopped while they still rebuilt releases 1.1 to 1.4. The rows of ``iqi-4stage`` in ``runs/signoff.csv`` were first written with ``--record`` by run 45, the first derivative build that passed every sign-off check, and renewed with ``--record`` by run 48 on the checks that give the recorded figures, after the clock-tree change had moved setup slack past the record's tolerance. Run 46 is ``make signoff-92m`` for release 2.0 at 7c35961, after the derivative's changes to the floorplan, pin, floorplan-check and tree scripts, and run 47 ``make signoff`` for release 1.4 at 326b8cd. The later commits change only the derivative's settings, make rules, antenna step and documents, which releases 1.1 to 2.0 do not read. Run 49 is ``make signoff-4stage`` in a clean clone, and its sign-off step and the release run 50 on the same build failed only ``faults``, whose copies of the project found the machine's disk full (``No space left on device``), since kept build folders of earlier runs had filled it. Once those folders were removed, run 51 ran ``faults`` alone on run 49's build and run 52 the release bars again, which was stopped in its DRC check, without a verdict, when the session that started it ended. Run 53 is ``make signoff-4stage`` again in a clean clone at adf4003 and passed, run 55 the release bars on its build, which passed, and runs 54 and 56 are ``make signoff-92m`` and ``make signoff`` in clean clones at the same commit, which passed.

Runs 57 to 65, B1, P0 and L1 to L4 are release 4.0, the low-power revision of release 1.4 in release 1.4's outline and pins, judged by its own configuration (name ``iqi-lowpower``, record 20). Run 57 is the power of release 1.4's rebuilt layout (``--only power``), B1 the revision's first bench run, which failed four runs (design review LF1), and P0 a placement of that RTL. The trials L1 to L4 ran the revision's make rules in a scratch build folder, and their WNS and hold are the ECO stage's own. The rows of ``iqi-lowpower`` in ``runs/signoff.csv`` were first written with ``--record`` by run 58, the first revision layout that passed every other check, and renewed with ``--record`` by run 63 on the checks that give the recorded figures, on the final layout, after the power recovery had moved setup slack past the record's tolerance. Run 59 on the layout of the first recovery was stopped after LVS once ``electrical`` had failed, and run 61 (the recorded checks alone, same layout) failed it too, so its rows were not kept. Run 60 was a clean start of ``make signoff-lowpower`` at c8116db, stopped when that failure was found. No file that the builds of releases 1.1 to 1.4, 2.0 and 3.0 read changed after adf4003 (record 20), so ``make signoff``, ``make signoff-92m`` and ``make signoff-4stage`` were not run again, and run 64's rebuild of releases 1.1 to 1.4 to their digests stands for release 1.4.

Runs 66 to 77, D15 and M1 to M8 lay releases 2.0, 3.0 and 4.0 out again from release 1.4's copy with the mend of the link status and the register port (record 21). Runs 66, 67, 68, 69, 73 and 74 ran with ``--record`` on the checks that give the recorded figures, in working clones. The rows of ``iqi-92m`` were renewed by run 67 and those of ``iqi-4stage`` by run 68; run 66's rows were not kept, since its bench read the copy before the mend's test patch. The trials M1 to M8 ran release 4.0's make rules on the mended copy, with WNS and hold from the flow's or the recovery's own timing, and runs 69, 73 and 74 failed ``clocks``, so release 4.0's rows stayed run 63's and its build went back to its first copy and settings. Run 70 extracted release 1.4's sign-off parasitics on the working build for its Gray-bus table. Runs 71 and 72 are ``make signoff-92m`` and ``make signoff-4stage`` in clean clones, which passed, and run 75 the release bars on run 71's build. Run 76 is ``make signoff-lowpower`` in a clean clone at 9bb2548, on release 4.0's first copy and settings again, which passed with the property check and the fault on its own sources, and run 77 the release bars on run 72's build.

Runs 78 to 83 are release 4.0 with the mend put into its first layout by an ECO (record 22). Run 78 is the ECO on the working build of run 76, with the sign-off command's checks of the layout, timing, equivalence and power (``--only``), the own checks, the hand-off, the view reading and the output comparison; its DRC column is the router's. Run 79 ran ``--record`` on the checks that give the recorded figures, on the same layout, and renewed the rows of ``iqi-lowpower``. Run 80 is ``make signoff-lowpower`` in a clean clone at 0d55c52, which rebuilt releases 1.1 to 1.4 and release 4.0's first layout to their digests, made the same ECO DEF as run 78 (73c8e9a8) and passed, with the property check and the fault on release 4.0's mended copy. Run 81 is the release bars on run 80's build, which passed. Run 82 is ``make signoff-lowpower`` again in a clean clone at 1d537c8, after the ECO scripts of releases 1.2 and 4.0 moved their shared start and end to files of their own; it rebuilt release 1.2's DEF (2fc415f4) and release 4.0's (73c8e9a8) to the same digests and passed. Run 83 is the same make at 410808b, after both ECOs took one cone script and shared gate and sweep steps, with the same DEFs, and passed.
