# Carvel-IQI

Carvel-IQI is the IQ impairment and phase-noise injector of a vector signal generator's baseband ASIC. It receives baseband samples over four 8b/10b lanes, deskews them, applies a programmable 2x2 gain and phase matrix and a DC offset, and rotates every sample by a frequency offset plus phase noise shaped by a cascade of three FIR, IIR and CIC stages. It delivers two complex 16-bit samples per core cycle (153.6 MS/s at 76.8 MHz) and passes the 144-bit capture bus through two registers. The block `iqi` is hardened flat on sky130hd (sky130A) with eight SRAM macros.

![Routed layout](doc/layout.png)

Routed layout of run 36 in runs/runs.rst (commit `a803b56`, release 1.4), with the nets that the metal-only change touched in yellow: the SRAM columns (tables, capture channel, stages 2, 1, 0), the lane tiles at the west edge and the datapath in the south band, and the change in the register block's read multiplexer below the capture channel. The picture is made by `make layout-picture` from the change's picture of `make revision-pictures`; runs/17_release_1_4_id_revision.rst has a close-up of the used spares and their routes.

## Targets and results

Every figure comes from run 36 in runs/runs.rst (commit `a803b56`, release 1.4, `make signoff` in a clean clone with an empty build folder): the sign-off run of release 1.4's configuration and the project's own checks on its layout. Timing figures that pass through an SRAM rest on the macros' typical-only Liberty view and are estimates. Clock-tree and Gray-bus figures are taken with the constraints' 5% derates at ss_100C_1v60, skew as the latest late arrival less the earliest early one, less the common clock path of the pair. Cell counts: logic cells are the cells that synthesis and scan put in, routed cells every cell of the final layout other than fill and taps, and spares are counted apart.

| figure | target | measured | status | run (commit) and check |
|---|---|---|---|---|
| setup slack, func and shift, ss, tt and ff, 5% OCV | at least 0 | +0.345 ns (shift, reset bound); func +1.617 ns | met | run 36 (`a803b56`), sign-off |
| hold slack, func and shift, every corner | at least 0 | +0.087 ns (ff_n40C_1v95) | met | run 36 (`a803b56`), sign-off |
| core_clk insertion delay and skew at ss with OCV | 3.5 ns, 0.6 ns | 2.84 ns, 0.420 ns (0.503 ns before the common-path credit) | met | run 36 (`a803b56`), `check-clock-tree` |
| lane clock insertion delay and skew at ss with OCV | 3.0 ns, 0.5 ns | 1.49 to 1.77 ns, at most 0.168 ns | met | run 36 (`a803b56`), `check-clock-tree` |
| Gray buses: bit delay to the first synchronizer flop, bit skew with OCV | 6.5 ns, 1.0 ns | 2.01 ns (read pointers), skew at most 0.56 ns (lane 1 write pointer); read pointers 0.37 to 0.39 ns | met | run 36 (`a803b56`), `check-gray` |
| samples per cycle, sustained | at least 2.0 | 2.0 | met | run 36 (`a803b56`), sign-off bench check, testbench `workload` |
| elastic-buffer read to output | at most 12 (specified 9) | 9 in every run | met | run 36 (`a803b56`), sign-off bench check, testbench |
| restart latency spread over link restarts | 0 over at least 20 | 0 over 27 | met | run 36 (`a803b56`), sign-off bench check, testbench `restart` |
| static IR drop per rail, 5 mW per SRAM | at most 3% | 0.045% (0.82 mV), fed over the met5 pins | met | run 36 (`a803b56`), sign-off |
| power, sustained workload at 13.02 ns | none | 122.7 mW (estimate, SRAMs by their views) | recorded | run 36 (`a803b56`), sign-off |
| utilization at sizing (cells, taps, macros over the core) | 45% | 45.0% (47.3% routed, spares included) | met | run 36 (`a803b56`), `check-floorplan` |
| outline east-west to north-south | 1.25 | 1.2500 (2,431 x 1,945 um core) | met | run 36 (`a803b56`), `check-floorplan` |
| die area | 4.74 to 4.93 mm2 | 4.834 mm2 | met | run 36 (`a803b56`), sign-off goals |
| cells | about 36,000; 40,400 placed at three stages, corrected | 36,636 synthesized (the 1.4 patched copy); routed 44,626 without spares (37,084 of them logic) and 826 spare cells (767 spares, 2 used and 765 left, and 59 tie cells), 45,452 in the sign-off count | met | run 36 (`a803b56`), sign-off, `check-spares` |
| spare cells | 1.5% to 3% of the logic cells, a complete cluster within 200 um of every logic cell, one in each lane tile and the register port | 767 spares, 2.07% of 37,084; 198.8 um at most as placed; lane tiles 1, 1, 1, 2 clusters, register port 2; none in a halo or across the capture channel; 2,590 of 2,590 unused inputs tied, 6 of 6 used pins as listed; with c07 used, 268.4 um for the clusters left complete (633 logic cells beyond 200 um, listed) | met as placed | run 36 (`a803b56`), `check-spares`, sign-off faults |
| DRC, LVS, antennas, router violations | none | none | met | run 36 (`a803b56`), sign-off |
| RTL comparison of the final netlist | pass | pass, 7 of 7 items | met | run 36 (`a803b56`), sign-off |
| lines, branches covered | 90% | 99.4%, 97.7% | met | run 36 (`a803b56`), sign-off |
| mutants caught | 85% of 30, 70% of 20 | 97% (29), 90% (18); three survivors reasoned in runs/13 | met | run 36 (`a803b56`), sign-off |
| scan shift through eight chains | every bit | 8 chains of 886 to 896 flops, no mismatch; the 118 spare flops off the chains | met | run 36 (`a803b56`), `check-scan`, `check-floorplan` |
| control outputs known after reset (four-state) | no X | none, RTL and routed netlist | met | run 36 (`a803b56`), `check-reset-x` |
| lane reset while RUNNING records LOST, never UNDERFLOW (property check) | proof | k-induction of 16 steps on the patched copy, fails on release 1.1 as expected | met | run 36 (`a803b56`), `make proof`, sign-off fault |
| ID register after a core reset and a register reset, at gate level | `0x49510183` | `0x49510183` from the routed netlist in all 20 gate-level runs; `0x49510103` with the change's connection taken out (sign-off fault) | met | run 36 (`a803b56`), sign-off gatesim and faults |
| metal-only change: cells added, removed, resized, moved; base layers; nets rerouted; abstract | 0, 0, 0, 0; unchanged; at most 400 (first set at 30); unchanged | 0, 0, 0, 0; unchanged; 307; unchanged | met (bound raised, design review CR11) | run 36 (`a803b56`), sign-off frozen and goals, `make revision-lef` |
| masks that differ from release 1.3 | mcon to met4 only | mcon, met1, via, met2, via2, met3, via3, met4 | met | run 36 (`a803b56`), `make revision-masks` |
| timing, power and IR against release 1.3 | within 2% | 22 of 22 figures within 2% of release 1.3's | met | run 36 (`a803b56`), sign-off record |
| hand-off views against flat timing with the sign-off parasitics, every port group, func at three corners and shift at two | no port kinder by over 0.02 ns | data ports within 0.004 ns; the resets' 6.5 ns bound can't be held by a view (listed below) | met for data ports | run 36 (`a803b56`), `make revision-handoff-read` |

## Status

This is **release 1.4**, commit `a803b56`, and it is **signed off**. The whole sign-off run of run 36 in runs/runs.rst (`make signoff` in a clean clone at `a803b56` with an empty build folder, 73 minutes) rebuilt release 1.1 with the frozen flow, release 1.2 with its ECO and release 1.3 with its spares, matched the three final DEFs to the signed-off ones, made the metal-only change, and gave SIGNOFF PASS on release 1.4's configuration, with 32 checks passing, among them `frozen` (base layers kept), `goals`, `faults`, `rtl`, `equiv`, `gatesim`, DRC, LVS, timing in func and shift at three corners and the record check against release 1.3's figures, and `rebuilt` and `levels` with nothing to judge. Every project check passed on the same layout (floorplan, Gray buses, clock trees, scan shift, four-state reset, spares with the change's list, the mask list), the abstract equals release 1.3's, and the property check passed. The release bars (`signoff run --release`) were then applied to the same build: SIGNOFF PASS with 32 checks passing, its report marked as a release, in 49 minutes. Nothing is open in signoff/pending. Later commits renew the record rows, change documents and mend the change's query, a test script and a summary line of the spare check, none of which changes the layout (doc/release.rst). doc/release.rst gives the verdict lines, the frozen figures, what changed from release 1.3 and the hand-off package.

Release 1.4 sets the revision field of the ID register, so that ID reads `0x49510183` where releases 1.0 to 1.3 read `0x49510103` (design review CR9, now closed). It is the block's first metal-only change: two spares of cluster c07 are taken off their tie net and connected to the register block's ID select and read data bit 7, and only the touched nets are routed again. No cell of release 1.3 is added, removed, moved or resized, and the mask list names the eight layers that differ, mcon to met4. The change and its estimate are in the specification (section Metal-only change of release 1.4), and `eco/id_revision/README.rst` gives the procedure for a later metal-only fix, written from this one.

Release 1.3 (commit `9544cf5`) added 59 clusters of spare cells, and from it on the base layers are the ones the chip tapes out with. Release 1.2 (commit `fd7e690`) fixed one functional fault of release 1.1: a reset of a lane while the link is RUNNING could be reported as UNDERFLOW in place of LOST (runs/14_lane_reset_proof.rst). Each release is an ECO on the one before. Release 1.1's RTL (`rtl/`, locked), the 1.2 patches, release 1.3's plan and ECO script (locked) and the flow (`flow/`) stay as they were, and make rebuilds every release from them: `make signoff-release-1.3`, `make signoff-release-1.2` and `make signoff-release-1.1` sign the older ones off on their own configurations, `signoff/iqi_spares.toml`, `signoff/iqi_eco.toml` and `signoff/iqi.toml`. Runs 33 and 37 gave SIGNOFF PASS for release 1.3 at `0b2204e` and at `a803b56` (run 37, 62 minutes, the same DEF as run 30); release 1.2 and 1.1 were not signed off again for release 1.4, and every clean run rebuilt their layouts and matched their digests. Release 1.4's configuration is `signoff/iqi_1_4.toml`.

The RTL was frozen at commit `9e7e1ac`, and changed once since, at commit `7a72bbb`, for the sign-off `rtl` check (runs/10_signoff_pass.rst). The planned size of about 36,000 cells is corrected to the measured 40,400 placed cells at three noise stages, as the specification states. Spares neither add to that figure nor come out of it.

Known weaknesses: the timing views can't hold the resets' bound of 6.5 ns from the pin to the reset synchronizers, so the integration notes give the block's own delay from each reset pin for the chip to bound. Three mutants survive, each reasoned from the RTL (runs/13_mutant_survivors.rst). The property check has two real lanes, lane clocks at one fixed phase and one lane reset per run; an early version of its clock model showed that the lower edge of the release window has no margin against a lane phase that wanders, which the interface excludes. A core reset alone applied while the clock is stopped in test mode, outside the interface's reset minimum, let the register side take a request on a stale view of the core in simulation. Hold in test capture is timed only by the flow; the SRAM timing and power figures rest on typical-only views; the hand-off views have been read only in an empty top, not at a chip level. With c07 used, 633 logic cells near the read multiplexer lie up to 268.4 um from a complete cluster; the spares' reach as placed, 198.8 um, leaves 1.2 um against the bound. The estimate of nets rerouted by the metal-only change was first 30 and was raised to 400 after its trials rerouted 307 (design review CR11). The spare flip-flops' clocks are tied, and no change has used one yet, so routing a spare's clock from a tree leaf is untried.

## Building and testing

The sign-off command `signoff` (1.6d) is a tool that this project needs: it judges what the flow builds, and only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation, equivalence and property-check tools, their versions and the step each one runs are listed in [tools/README.rst](tools/README.rst). The SRAM views come from sky130_sram_macros.

| command | what it does |
|---|---|
| `make test` | CI: the sign-off command's lock, design, bench, mutant and coverage checks for release 1.1 and for the patched copies of releases 1.2 and 1.4, the spare check's and the mask list's cases and the property check, beside the flow through placement, the floorplan check, the equivalence proof of the placed netlist against the RTL and the early sign-off run on the placed DEF |
| `make signoff` | release 1.4: a clean rebuild of release 1.1 to GDS, the 1.2 ECO, the spare plan compared, the spares, the metal-only change, the spare check with the change's list, the mask list, the hand-off views, the whole sign-off run, the project's own checks on the 1.4 layout, the read path's slack and the property check (about 70 minutes, most of it DRC and the faults) |
| `make revision-layout`, `revision-handoff`, `revision-handoff-read`, `revision-check`, `revision-masks`, `revision-pictures`, `revision-read-path` | the 1.4 layout and its GDS, the release 1.4 hand-off package with the spare and mask lists in `build/eco/id_revision/handoff`, its views read beside flat timing with the sign-off parasitics, the spare check, the mask list, the pictures, and the changed read path's slack in releases 1.3 and 1.4 |
| `make signoff-release-1.3` | release 1.3: a clean rebuild of releases 1.1 and 1.2, the spares, its sign-off run, own checks and the property check |
| `make spare-layout`, `spare-handoff`, `spare-handoff-read`, `spare-check`, `spare-pictures` | the 1.3 layout and its GDS, the release 1.3 hand-off package with the spare list in `build/eco/spare_cells/handoff`, its views read beside flat timing with the sign-off parasitics, the spare check, and the pictures |
| `make spare-plan` | the plan of the spares written again from release 1.2's final DEF and compared with `eco/spare_cells/spares.tsv` |
| `make signoff-release-1.2` | release 1.2: a clean rebuild of release 1.1, the ECO, its sign-off run, own checks and the property check |
| `make eco-layout`, `eco-handoff`, `eco-handoff-read` | the release 1.2 layout, hand-off package in `build/eco/lane_reset_status/handoff` and its reading |
| `make proof`, `proof-released`, `proof-trace` | the property check of the lane-reset status: induction on the patched copy, the bounded check that fails on release 1.1, the bounded check on the patched copy |
| `make signoff-release-1.1` | release 1.1 alone: a clean rebuild to GDS, its sign-off run and the own checks |
| `make final handoff`, `make handoff-read` | release 1.1's layout and hand-off package in `build/iqi/handoff`, and its reading |
| `make bench`, `make mutants`, `make coverage` | the testbench checks of release 1.1 alone |
| `make check-floorplan`, `check-gray`, `check-clock-tree`, `check-scan`, `check-reset-x`, `check-spares`, `check-masks` | the project's own checks |
| `make spare-cases`, `mask-cases`, `floorplan-spare-case` | the bad cases of the spare check and the mask list, and the floorplan check on release 1.3's database with a spare flip-flop put on a scan chain |

`build/` is the only output folder. Every stage redoes when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with units, pipelines, link control, crossings, memories, floorplan, clocking and scan.
- [doc/interface.rst](doc/interface.rst): ports, lane format, register map, bit-exact arithmetic, resets and every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the runs that cover them.
- [doc/integration.rst](doc/integration.rst): hand-off views and notes for chip integration.
- [doc/release.rst](doc/release.rst): releases 1.4, 1.3 and 1.2, their commits, sign-off verdicts, frozen figures, changes, own checks and hand-off contents.
- [eco/id_revision/README.rst](eco/id_revision/README.rst): the metal-only change of release 1.4, and the procedure for a later metal-only fix.
- [eco/spare_cells/README.rst](eco/spare_cells/README.rst): the spare cells of release 1.3, their plan and ECO script.
- [eco/lane_reset_status/README.rst](eco/lane_reset_status/README.rst): the change of release 1.2, its patches and the size targets of its ECO.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and a record of each run that decided something.
- [signoff/pending](signoff/pending): every open item with its figure and reason (empty in release 1.4).
