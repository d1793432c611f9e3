Run record 17: ID revision, the first metal-only change (release 1.4)
======================================================================

Release 1.4 sets the ID register's revision field to 8 by connecting two spares of cluster c07 on release 1.3's routed layout, in metal and via layers alone. The change, its logic in release 1.3's netlist, the masks that it may touch and the estimate are in the specification, section Metal-only change of release 1.4. This record covers run 33 (release 1.3 at the head), the trials R1 to R5 and the partial trials, and runs 34 and 35 in runs/runs.rst.

Release 1.3 at the head
-----------------------

Run 33 is ``make signoff-release-1.3`` in a clean clone at 0b2204e with an empty build folder, the commit that added the target. It was started before the first trial of the change and ended after the trials, in 55 minutes. Release 1.1 and 1.2 matched their digests, the plan written again equalled the committed one, and the final DEF was run 30's (77593c0b...). SIGNOFF PASS on ``signoff/iqi_spares.toml`` with 32 checks, every own check and the property check passing (runs/excerpts/run33_signoff.txt). Later commits changed the floorplan check and the spare check, and release 1.3 was not signed off again after them. Both were run on release 1.3's database after the change (the floorplan case below, and the spare check without a used list, whose log equalled the earlier one).

Trials
------

The trials ran ``make revision-layout`` in the working build, from the rebuilt release 1.3 database. The first form of the change took the ID select from ``_01141_`` into the 2:1 mux of c07.

- R1: the script stopped at once (``ODB-0370 Attempt to disconnect term S of dont_touch instance spare_c07_mux2_2_0``). Release 1.3 holds every spare and tie net with ``dont_touch``. The script now lifts the flag on the objects it edits and sets it back after routing.
- R2: the detailed router cured the new nets' antenna violations with five jumpers and one diode, ``ANTENNA_1073`` at (842.3, 666.4), and the script's comparison of every cell with the start stopped the run (CR13). The router is since told to cure antennas with metal jumpers alone. It then needed 5 jumpers in the global routes and one bridge in the detailed routes, with no violation left and no cell added.
- R3: the mux form, routed clean with no cell changed. The flow's own timing showed ``_01141_`` at a slew of 0.86 ns at ss_100C_1v60 against 0.75 ns: its or2_1 drove 0.058 pF where it had driven 0.030 pF (CR12).
- R4: the change as specified, an o21ai_0 and an inverter of c07 fed by ``net1967``, ``_00963_`` and ``net4180``. No slew, load or fanout violation, setup slack of the read path 2.41 ns in the flow's own timing.
- R5: the wires of ``net1967`` and ``_00963_`` kept, since these nets only gain a pin. A ``--only frozen,goals`` run of the configuration on that layout gave ``nets_rerouted`` 307, against the bound of 30 then in the configuration.

The 307 nets lie mostly within 50 um of the read multiplexer, between x 750 and 900 um and y 600 and 700 um. Four runs of a scratch copy of the script in scratch folders with other router settings rerouted as many or more (R6 to R9): global guides of the new nets held to met2 to met4 (415) or met3 to met4 (450), the touched nets routed first (307), routing without timing (418). These counts, and those of P1 to P3, are nets whose wiring differs from run 33's DEF, read from the DEFs. Three partial runs that made only part of the change (P1 to P3) showed where the nets come from:

==============================================================  ===============
partial change                                                  nets rerouted
==============================================================  ===============
connections inside c07 alone                                    2
the select taps, ``net1967`` and ``_00963_``, to the o21ai      119
the read data cut, ``net4180`` to the o21ai and the inverter    251
back to ``load_slew3126``
==============================================================  ===============

The router reworks the neighbours of every new pin access and branch in the read multiplexer, and no place for these connections lies outside it. The bound was raised to 400 on that basis, in the specification and the configuration, before run 34 (CR11). The change was not altered to meet it.

Runs 34 and 35
--------------

Run 34 is the change's sign-off on the working build: ``make revision-handoff`` (spare check and mask list), ``signoff run signoff/iqi_1_4.toml``, ``make revision-own-checks``, ``make revision-read-path`` and ``make revision-lef``. SIGNOFF PASS with 32 checks, the sign-off run in 46 minutes, every own check passing and the abstract equal to release 1.3's (runs/excerpts/run34_signoff.txt). The record rows of ``iqi-1.4`` in ``runs/signoff.csv`` were copied from ``iqi-spares``, so the record check held release 1.4 to release 1.3's figures:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 300 s
   PASS  gatesim      20 of 20 items passed, 373 s
   PASS  equiv        6 of 6 items passed, 84 s
   PASS  rtl          7 of 7 items passed, 586 s
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1115 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS iqi-1.4: 32 passed; not applicable: rebuilt, levels

The fault ``revision_unconnected`` puts ``load_slew3126`` A back on ``net4180`` in the final DEF, so that the netlist lacks the change's connection. The gate-level bench then fails on it:

.. code-block:: text

   revision_unconnected pass caught by gatesim:final/test=resets: fails from seed1, seed2, seed3, ones:
     BENCH FAIL after a lane reset: register 0x000 reads 0x49510103, expected 0x49510183 (mask 0xffffffff)

Run 35 is ``make signoff`` in a clean clone at b65cf62 with an empty build folder, in 68 minutes. It rebuilt releases 1.1, 1.2 and 1.3 with their digests matched, made the change with the same final DEF as run 34 (a3e3f9f5...), and gave the same SIGNOFF PASS with 32 checks, with every own check, the mask list and the property check passing. Make then failed in its last step, the read path's slack of release 1.3, which read a release 1.3 sign-off run's parasitics that a clean build does not have (``cannot read build/signoff/iqi-spares/parasitics/ss_100C_1v60.spef``, runs/excerpts/run35_signoff.txt). Commit a803b56 reads each release's parasitics from its own layout step, which give the same figures on the working build.

Run 36 is ``make signoff`` in a clean clone at a803b56 with an empty build folder, in 73 minutes: releases 1.1, 1.2 and 1.3 rebuilt with their digests matched, the same final DEF as runs 34 and 35 (a3e3f9f5...), SIGNOFF PASS with 32 checks, and every own check, the spare check with the change's list, the mask list, the read path and the property check passing (runs/excerpts/run36_signoff.txt). ``make revision-handoff-read`` on its build read every view pair beside flat timing with run 36's parasitics (runs/excerpts/run36_handoff_read.txt), and ``signoff run signoff/iqi_1_4.toml --release`` on the same build gave ``SIGNOFF PASS iqi-1.4: 32 passed; not applicable: rebuilt, levels``, the report marked as a release (runs/excerpts/run36_release.txt), in 49 minutes (runs/excerpts/run36_release.txt). Run 37, ``make signoff-release-1.3`` at the same commit, gave ``SIGNOFF PASS iqi-spares: 32 passed`` with the DEF of run 30 and every own check passing, after the changes to the floorplan and spare checks (runs/excerpts/run37_signoff.txt).

The close-up of the change (runs/excerpts/run36_closeup.png) shows the used spares in c07 and the touched nets highlighted, among them the whole of ``net1967``, which keeps its wire. The full picture of run 36 is runs/excerpts/run36_revision.png.

Figures
-------

=================================  ==============  ==============
figure                             release 1.3     release 1.4
=================================  ==============  ==============
cells added, removed, resized      826, 0, 0       0, 0, 0
cells moved                        0               0
nets rerouted                      66              307 (bound 400)
setup slack, worst (s)             +0.3462 ns      +0.3451 ns
hold slack, worst (s)              +0.0866 ns      +0.0867 ns
power                              122.73 mW       122.73 mW
wire length                        2,874,330 um    2,874,920 um
read path to ``read_data[7]``,     +3.512 ns       +2.417 ns
setup (s)
read path to ``read_data[7]``,     +0.355 ns       +0.355 ns
hold (s)
=================================  ==============  ==============

The read path figures are ``make revision-read-path``: each release's final database timed with the parasitics of its own layout step, whose extraction is the sign-off command's. The same figures came from the sign-off runs' parasitics on the working build. The setup slack fell by 1.1 ns, the o21ai and the inverter with about 150 um of new route, and stays 2.4 ns. The hold path to the register comes from another start point and did not change.

The mask list (``iqi_masks.tsv`` in the hand-off) names the eight layers that differ between the GDS files of release 1.3 and 1.4, all of them on the specification's list:

.. code-block:: text

   masks: mcon       67/44   drawing       211      0       5.3329  (794.320 616.505) (916.175 717.315)          yes
   masks: met1       68/20   drawing       659      0     218.6981  (793.570 611.360) (929.130 749.320)          yes
   masks: via        68/44   drawing       793      0      17.6760  (793.655 611.415) (929.045 749.265)          yes
   masks: met2       69/20   drawing       727      0     273.0999  (793.600 306.785) (929.110 794.820)          yes
   masks: via2       69/44   drawing       532      0      20.9800  (798.230 306.870) (929.070 748.440)          yes
   masks: met3       70/20   drawing       443      0     278.3591  (798.165 306.805) (929.135 748.505)          yes
   masks: via3       70/44   drawing       244      0       9.7600  (815.940 306.870) (916.190 726.000)          yes
   masks: met4       71/20   drawing       132      0     188.6077  (815.875 306.805) (916.255 726.065)          yes
   masks: compared 53 layers in 89.6 s, 9 of them by XOR, 8 differ
   masks: pass

Some rerouted nets reach down to y 307 um on met2 to met4, far from the change, because the router moved whole nets that pass through the read multiplexer.

The spare check with the change's list:

.. code-block:: text

   spares: spares placed 767, used 2, left 765
   spares: clusters the change leaves incomplete: spare_c07
   spares: pass  reach of a complete cluster            198.8 um, _56433_ to spare_c30               at most 200 um
   spares: note  reach of the clusters left complete    268.4 um, _32958_ to spare_c58               633 logic cells beyond 200 um
   spares: pass  spare pins tied off as required        2590 of 2590                                 all
   spares: pass  used spare pins as listed              6 of 6                                       all

``iqi_spares_far.tsv`` in the hand-off lists the 633 logic cells with their distance to the nearest complete cluster. The reach of 200 um now holds only with c07 counted as placed. A later change near the read multiplexer still finds eleven spares of c07 unused: two NAND2, two NOR2, an inverter, the AOI21, the mux, the XOR2, the buffer and both flip-flops.

Checks on bad inputs
--------------------

- Floorplan check (CR14): ``make floorplan-spare-case`` builds two copies of release 1.3's database by query, one with ``spare_c00_sdfrtp_1_0`` stitched between two flops of a chain, one where it takes a chain flop's place. Before the mend the first failed (``scan flops on chains 7106 of 7105``) and the second passed. After it both fail the spare row (``spare flops, off the chains 117 of 118``), and release 1.3's database passes with the same log as before.
- Spare check: ``make spare-cases`` has a connected spare missing from the list, a listed pin on another net, and malformed lists, and the configuration's fault ``spare_connected_unlisted`` connects an unused spare input of the real layout to a logic net.
- Mask list: ``make mask-cases`` has a moved cell, an added via4 shape, a missing and a truncated file. Release 1.2's GDS against release 1.3's fails on 17 base layers, as it must, since release 1.3 added cells.

Not run or not checked
----------------------

- The trials' layouts were not judged by the sign-off command beyond R5's ``frozen`` and ``goals``.
- ``make signoff-release-1.1`` and ``make signoff-release-1.2`` were not run at the head. Runs 33 and 35 rebuilt both layouts and matched their digests.
- A spare flip-flop was not used, so routing a spare's clock from a leaf of its tree is still untried.
