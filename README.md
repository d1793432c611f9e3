# Carvel-IQI

Carvel-IQI is the IQ impairment and phase-noise injector of a vector signal generator's baseband ASIC. It receives baseband samples over four 8b/10b lanes, deskews them, applies a programmable 2x2 gain and phase matrix and a DC offset, and rotates every sample by a frequency offset plus phase noise shaped by a cascade of three FIR, IIR and CIC stages. It delivers two complex 16-bit samples per core cycle and passes the 144-bit capture bus through two registers. The block `iqi` is hardened flat on sky130hd (sky130A) in four parts: release 1.4 at 76.8 MHz (153.6 MS/s) with eight SRAM macros, release 2.0, the same function at 92.16 MHz (184.32 MS/s) in release 1.4's outline and pins, release 3.0, a derivative with a fourth noise stage and ten SRAMs in an outline of its own, and release 4.0, release 1.4's function at lower power in release 1.4's outline and pins.

![Routed layout](doc/layout.png)

Routed layout of release 4.0, run 64 in runs/runs.rst (commit `4d770be`, DEF 7ac3dfd2; the working build of run 62 gives the same picture file): release 1.4's floorplan, with the tables and the stage columns in one row of macros, the capture channel between the tables and stage 2, the lane tiles at the west edge of the south band and the datapath east of them. The picture is made by `make low-picture`. Release 3.0's layout is runs/excerpts/run49_layout.png, release 2.0's runs/excerpts/run42_layout.png, and release 1.4's and its metal-only change are shown in runs/17_release_1_4_id_revision.rst.

## Targets and results

Release 1.4's figures come from run 36 in runs/runs.rst (commit `a803b56`, `make signoff` in a clean clone), release 2.0's from run 42 (commit `5760f66`, `make signoff-92m` in a clean clone), release 3.0's from run 53 (commit `adf4003`, `make signoff-4stage` in a clean clone), release 4.0's from run 64 (commit `4d770be`, `make signoff-lowpower` in a clean clone), each from the sign-off run of its own configuration and the project's own checks on its layout. Timing figures that pass through an SRAM rest on the macros' typical-only Liberty view and are estimates. Clock-tree and Gray-bus figures are taken with the constraints' 5% derates at ss_100C_1v60, skew as the latest late arrival less the earliest early one, less the common clock path of the pair. Logic cells are the cells that synthesis and scan put in, routed cells every cell of the final layout other than fill and taps, and spares are counted apart. Every target is met in all four releases, each is signed off by a clean `make` of its own configuration and its release run, and nothing is in signoff/pending. Release 4.0's power goal is met with 2.95 mW to spare, 0.05 mW short of the 3 mW aimed at. Open are the mutant survivors of releases 2.0 and 4.0 noted in the table and the weaknesses listed under Status.

| figure | target | release 1.4, 76.8 MHz: run 36 (`a803b56`) | release 2.0, 92.16 MHz: run 42 (`5760f66`) | release 3.0, four stages, 76.8 MHz: run 53 (`adf4003`) | release 4.0, low power, 76.8 MHz: run 64 (`4d770be`) | status of the figure, every release | check |
|---|---|---|---|---|---|---|---|
| core and lane clock period | 13.02 ns; 10.85 ns for release 2.0 | 13.02 ns | 10.85 ns | 13.02 ns | 13.02 ns | met | sign-off `sdc` |
| setup slack, func and shift, ss, tt and ff, 5% OCV | at least 0 | +0.345 ns (shift, reset bound); func +1.617 ns | +0.783 ns (shift); func +0.942 ns | +1.592 ns (func); shift +1.658 ns | +0.734 ns (func, after power recovery to a 0.65 ns floor); shift +1.028 ns | met | sign-off `slack` |
| hold slack, func and shift, every corner | at least 0 | +0.087 ns (ff_n40C_1v95) | +0.058 ns (shift, ff_n40C_1v95) | +0.090 ns (ff_n40C_1v95) | +0.104 ns (ff_n40C_1v95) | met | sign-off `slack` |
| core_clk insertion delay and skew at ss with OCV | 3.5 ns, 0.6 ns | 2.84 ns, 0.420 ns | 3.134 ns, 0.540 ns (0.617 ns before the common-path credit) | 3.371 ns, 0.587 ns (0.670 ns before the common-path credit) | 3.449 ns, 0.549 ns (0.617 ns before the common-path credit) | met | `check-clock-tree` |
| lane clock insertion delay and skew at ss with OCV | 3.0 ns, 0.5 ns | 1.49 to 1.77 ns, at most 0.168 ns | 1.46 to 2.02 ns, at most 0.168 ns | 1.64 to 2.27 ns, at most 0.221 ns | 1.99 to 2.60 ns, at most 0.491 ns | met | `check-clock-tree` |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | 117 ps | 131 ps | 129 ps | 124 ps at register pins; table low's port-0 SRAM pin 0.17 ns, listed (design review LF2) | met | sign-off `clocks` |
| Gray buses: bit delay to the first synchronizer flop, bit skew with OCV | 6.5 ns, 1.0 ns | 2.01 ns, at most 0.56 ns | 2.05 ns, at most 0.584 ns (lane 1 read pointer) | 2.03 ns, at most 0.585 ns (lane 0 read pointer) | 2.02 ns, at most 0.572 ns (lane 2 read pointer) | met | `check-gray` |
| samples per cycle, sustained | at least 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | met | sign-off bench, testbench `workload` |
| elastic-buffer read to output | at most 12 (specified 9) | 9 in every run | 9 in every run | 9 in every run | 9 in every run | met | sign-off bench |
| restart latency spread over link restarts | 0 over at least 20 | 0 over 27 | 0 over 27 | 0 over 27 | 0 over 27 | met | sign-off bench, testbench `restart` |
| static IR drop per rail | at most 3% | 0.045% (0.82 mV) at 5 mW per SRAM | 0.054% (0.98 mV) at 6.0 mW per SRAM | 0.045% (0.82 mV) at 5 mW per SRAM, ten SRAMs | 0.028% (0.50 mV) at 5 mW per SRAM | met | sign-off `ir` |
| power, sustained workload | none; at most 105.0 mW for release 4.0 | 122.7 mW at 13.02 ns | 150.5 mW at 10.85 ns | 137.7 mW at 13.02 ns | 102.0 mW at 13.02 ns (goal at most 105.0 mW; 2.95 mW to spare, 0.05 mW short of the 3 mW aimed at) | release 4.0 met; the others recorded, no target | sign-off `power`, `goals` (estimate, SRAMs by their views) |
| utilization at sizing (cells, taps, macros over the core) | 45% +- 0.5% | 45.0% (47.3% routed) | 45.3% in release 1.4's core (48.0% placed) | 45.0% in its own core (47.1% placed) | 44.8% in release 1.4's core | met | `check-floorplan` |
| outline, pins and supply pins | release 1.4's for release 2.0; release 1.4's ports and pin order for release 3.0 | 2,431 x 1,945 um core, 537 pins | equal to release 1.4's: outline, ports, pin shapes and order, 537 pins and 676 shapes; abstract equal in outline and pins | own outline, 2,660 x 2,130 um core; ports and pin order equal to release 1.4's | equal to release 1.4's: outline, ports, pin shapes and order; abstract equal in outline, pins and obstructions | met | sign-off `frozen`, `check-floorplan`, `make grade-lef` |
| die area | 4.74 to 4.93 mm2; 5.62 to 5.96 mm2 for release 3.0 | 4.834 mm2 | 4.834 mm2 | 5.782 mm2 | 4.834 mm2 | met | sign-off `goals` |
| cells | about 36,000; 40,400 placed, corrected; release 3.0 about 43,000 placed, ceiling 77,000 | 36,636 synthesized; routed 44,626 without spares (37,084 logic), 826 spare cells; 45,452 in the sign-off count | 40,030 synthesized; routed 46,820 without spares (40,430 logic), 798 spare cells; 47,618 in the sign-off count | 39,482 synthesized; 43,803 placed (planned size corrected to 43,800); 47,571 in the sign-off count with 806 spare cells | 35,233 synthesized; 44,505 in the sign-off count with 840 spare cells | met | sign-off `size`, `check-spares` |
| spare cells | 1.5% to 3% of the logic cells, a complete cluster within 200 um of every logic cell, one in each lane tile and the register port (and stage 3's column in release 3.0) | 767 spares (2.07%), 198.8 um as placed; 2 used by the metal-only change | 741 spares in 57 clusters (1.83%), 199.4 um; every lane tile and the register port hold one; 2,508 of 2,508 inputs tied | 806 spares in 62 clusters (2.03%), 199.9 um; every lane tile, the register port and stage 3's column hold one | 780 spares in 60 clusters (2.19%), 199.9 um; every lane tile and the register port hold one; 2,640 of 2,640 inputs tied | met (release 1.4 as placed) | `check-spares`, sign-off `faults` |
| DRC, LVS, antennas, router violations | none | none | none | none | none | met | sign-off |
| RTL comparison and equivalence of the final netlist | pass | pass | pass, 7 of 7 and 6 of 6 | pass | pass | met | sign-off `rtl`, `equiv` |
| lines, branches covered | 90% | 99.4%, 97.7% | 99.4%, 97.7% | 99.4%, 97.7% | 99.4%, 97.7% | met | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 97% (29), 90% (18) | 97% (29), 85% (17); one more survivor than release 1.4, listed below | 97% (29), 90% (18); the same three survivors as release 1.4 | 93% (28), 90% (18); one survivor more than release 1.4, a power-only SRAM port gate (design review LP3) | met; releases 2.0 and 4.0 have one more survivor each, open (design review GR9, LP3) | sign-off `mutants` |
| scan shift through eight chains | every bit | 8 chains of 886 to 896 flops | 8 chains of 888 to 889 flops, no mismatch | 8 chains of 957 to 958 flops | 8 chains of 889 to 890 flops, no mismatch | met | `check-scan` |
| control outputs known after reset (four-state) | no X | none | none, RTL and routed netlist | none | none, RTL and routed netlist | met | `check-reset-x` |
| lane reset while RUNNING records LOST (property check) | proof | pass | pass | pass | pass | met | `make proof`, sign-off `faults` |
| ID register at gate level | `0x49510183`; `0x49510184` for release 3.0 | `0x49510183` | `0x49510183` (release 1.4's bench at 10.85 ns) | `0x49510184` | `0x49510183` | met | sign-off `gatesim` |
| hand-off views against flat timing with the sign-off parasitics | no data port group kinder by over 0.02 ns | within 0.004 ns | within 0.005 ns | within 0.005 ns | within 0.004 ns | met | `make revision-handoff-read`, `make grade-handoff-read`, `make four-handoff-read` |

## Status

**Release 4.0** is commit `4d770be`, the low-power revision of release 1.4 in release 1.4's outline and pins, and it is **signed off**. Run 64, `make signoff-lowpower` in a clean clone at `4d770be` with an empty build folder (83 minutes), rebuilt releases 1.1 to 1.4 to their digests, compared the pin table with release 1.4's rebuilt layout, built the revision's layout (DEF 7ac3dfd2, the working build's), its spares, power recovery and hand-off, and gave SIGNOFF PASS with 32 checks passing on `signoff/iqi_lowpower.toml` (name `iqi-lowpower`), among them `frozen` (ports, pins, pin order and outline equal to release 1.4's), `goals` (power 102.0 mW against at most 105.0 mW), `faults`, `rtl`, `equiv`, `gatesim`, timing in func and shift at three corners and `record` against the rows of run 63. In the same make the output comparison with release 1.4 (the workload and restart runs equal at every clock edge), the view reading, every own check and the property check passed. The release bars (`signoff run --release`, run 65) then passed on the same build, in 31 minutes, with the report marked as a release. The local CI run (`.ci/run` with an empty environment, a fresh clone of 4d770be) passed in 1,029 s with the revision's function checks, flow through placement, floorplan check and early sign-off run, and again at 2963005, the documents' commit, in 697 s. No file that the builds of releases 1.1 to 1.4, 2.0 and 3.0 read changed after `adf4003` (runs/20_release_4_0_low_power.rst), so their sign-off runs were not repeated. The power analysis, the measures and the closure are in doc/spec.rst (section Low-power revision) and runs/20_release_4_0_low_power.rst.

**Release 3.0** is commit `adf4003`, the four-stage derivative of release 1.4 in an outline of its own, and it is **signed off**. Run 53, `make signoff-4stage` in a clean clone at `adf4003` with an empty build folder (85 minutes), rebuilt releases 1.1 to 1.4 to their digests, built the derivative's layout (DEF 914a6934), its spares, antenna step and hand-off, and gave SIGNOFF PASS on `signoff/iqi_4stage.toml` (name `iqi-4stage`) with 32 checks passing, among them `frozen` (ports and pin order equal to release 1.4's), `goals`, `faults` (4 of 4), `rtl`, `equiv`, `gatesim`, DRC, LVS, timing in func and shift at three corners and `record` against the rows of run 48, with `rebuilt` and `levels` having nothing to judge. The view reading (within 0.005 ns), every own check and the property check passed in the same make. The release bars (`signoff run --release`, run 55) then passed on the same build, in 52 minutes. An earlier clean run at `690a329` (run 49) had built the same DEF and failed only `faults`, whose copies of the project found the disk full. Release 2.0 and release 1.4 passed their sign-off again at the same commit, each in a clean clone: `make signoff-92m` (run 54) and `make signoff` (run 56) gave SIGNOFF PASS with 32 checks each, with every own check and the property check passing and releases 1.1 to 1.4 and 2.0 at their digests, release 2.0's now checked by make. Later commits add run records, excerpts and documents only. The derivative's closure, its floorplan trials and its clock-tree attempts are in runs/19_release_3_0_derivative.rst.

**Release 2.0** is commit `5760f66`, and it is **signed off**. Run 42, `make signoff-92m` in a clean clone at `5760f66` with an empty build folder (75 minutes), rebuilt releases 1.1 to 1.4 to their digests, compared the pin table with release 1.4's rebuilt layout, built the grade with release 1.4's core and pins, its spares and its hand-off, and gave SIGNOFF PASS on `signoff/iqi_92m.toml` (name `iqi-92m`) with 32 checks passing, among them `frozen` (ports, pins, pin order and outline equal to release 1.4's), `goals`, `faults`, `rtl`, `equiv`, `gatesim`, DRC, LVS, timing in func and shift at three corners and `record` against the rows of run 41, with `rebuilt` and `levels` having nothing to judge. Every own check passed on the same layout, the views read within 0.005 ns of flat timing, the abstract equals release 1.4's in outline, pins and obstructions, and the property check passed. The release bars (`signoff run --release`, run 43) then passed on the same build, in 45 minutes. Nothing is open in signoff/pending. Later commits change documents, the tools' table and, at bc5b127, the view reading, which now fails on a shift view without a test clock period; none changes what the build reads (doc/release.rst). The grade's closure took four attempts, the last of which balances the core clock tree in the ECO stage (runs/18_release_2_0_grade.rst).

**Release 1.4** is commit `a803b56`, and it is **signed off**: run 36, `make signoff` in a clean clone with an empty build folder, gave SIGNOFF PASS with 32 checks, and the release bars (`signoff run --release`) passed on the same build. Run 44, `make signoff` in a clean clone at `c0f6c57` after release 2.0's last flow change, rebuilt releases 1.1 to 1.4 to their digests (683474c8, 2fc415f4, 77593c0b, a3e3f9f5) and gave SIGNOFF PASS with 32 checks again, with every own check passing. It sets the revision field of the ID register (`0x49510183`), made as the block's first metal-only change on two spares of cluster c07 (specification, section Metal-only change of release 1.4). Release 1.3 (commit `9544cf5`) added the spare cells, release 1.2 (commit `fd7e690`) mended the lane-reset status (runs/14_lane_reset_proof.rst), and every release is rebuilt by make from committed files: `make signoff-release-1.3`, `signoff-release-1.2` and `signoff-release-1.1` sign the older ones off on their own configurations.

The RTL was frozen at commit `9e7e1ac`, and changed once since, at commit `7a72bbb`, for the sign-off `rtl` check (runs/10_signoff_pass.rst). Release 2.0 has no RTL change of its own: its copy is release 1.4's patched copy. The planned size of about 36,000 cells is corrected to the measured 40,400 placed cells at three noise stages, as the specification states.

Known weaknesses of release 4.0: the workload's power is 102.0 mW, 2.95 mW under the goal, 0.05 mW short of the 3 mW aimed at; the power recovery gave 0.82 mW against 1 to 3 mW expected, and the fourth measure (a tree for power) was not taken, since lane 3's skew is 0.491 ns against 0.5 ns and the core tree's insertion 3.449 ns against 3.5 ns. Table low's port-0 gate stands 180 um from the macro's clock pin, which reads 0.17 ns of slew at the typical corner (sign-off `clocks` judges register pins, which read at most 124 ps), and a gate ECO that tried to move it found no nearer place. One mutant more than in release 1.4 survives, a power-only SRAM port gate (28 of 30 against 26). The power recovery's rounds of repair went from 4 to 4 to 14 slew and load misses before ending at none, with no round to spare. Known weaknesses of release 3.0: the core tree's skew is 0.587 ns against 0.6 ns, 0.013 ns inside, and its spares reach every logic cell within 199.9 um; one spare cluster (c61) stands under routed met1, and what rerouting its 27 nets cost was not measured apart. The bench's noise-spectrum run checks no null at stage 3's rate, since the derivative's bench patch changes only what four stages force. The antenna step buffered no pin on the released layout, so its buffering was exercised on an earlier layout only (run A1). Known weaknesses of the earlier releases: the timing views can't hold the resets' bound of 6.5 ns from the pin to the reset synchronizers, so the integration notes give the block's own delay from each reset pin for the chip to bound. Three mutants survive in release 1.4 and four in release 2.0, each reasoned (runs/13_mutant_survivors.rst, runs/18_release_2_0_grade.rst). The fourth, lane 1's RESTART detection stuck at 0, is caught at 13.02 ns and survives release 1.4's bench at 10.85 ns, and the bench is locked for the grade, so no test was added for it. Release 2.0's core tree meets its skew limit by an ECO step that puts a buffer ahead of 37 early leaves, with 0.060 ns to spare, and its spares reach every logic cell within 199.4 um, 0.6 um inside the bound. The property check has two real lanes, lane clocks at one fixed phase and one lane reset per run. Hold in test capture is timed only by the flow; the SRAM timing and power figures rest on typical-only views; the hand-off views have been read only in an empty top, not at a chip level. In release 1.4, with c07 used, 633 logic cells near the read multiplexer lie up to 268.4 um from a complete cluster. The spare flip-flops' clocks are tied, and no change has used one yet.

## Building and testing

The sign-off command `signoff` (1.6d) is a tool that this project needs: it judges what the flow builds, and only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation, equivalence and property-check tools, their versions and the step each one runs are listed in [tools/README.rst](tools/README.rst). The SRAM views come from sky130_sram_macros.

| command | what it does |
|---|---|---|---|---|---|---|---|
| `make test` | CI: the sign-off command's lock, design, bench, mutant and coverage checks for release 1.1, for the patched copies of releases 1.2 and 1.4, the grade's copy and the derivative's copy, the cases of the spare check, the mask list, the pin table and the abstract comparison, and the property check, beside release 1.1's flow through placement with its floorplan check, equivalence proof and early sign-off run, and the grade's flow through placement with its floorplan check against release 1.4's pin table and its early sign-off run, and the same function checks, flow through placement, floorplan check and early sign-off run for releases 3.0 and 4.0 |
| `make signoff-lowpower` | release 4.0: releases 1.1 to 1.4 rebuilt to their digests, the pin table compared with release 1.4's layout, the revision's synthesis, flow, spares, power recovery and hand-off, the abstract against release 1.4's, its sign-off run, the view reading, the output comparison with release 1.4, every own check on its layout and the property check |
| `make low-synth`, `low-place`, `low-cts`, `low-final`, `low-layout`, `low-handoff`, `low-handoff-read`, `low-own-checks`, `low-lef`, `low-picture`, `compare-outputs`, `power-table` | release 4.0's stages, its layout with spares and power recovery, its hand-off in `build/low_power/recovery/handoff` and the reading of its views, its own checks, the abstract against release 1.4's, its picture, the cycle-for-cycle output comparison with release 1.4, and the power of a sign-off run by unit and group (`POWER_RUN=FOLDER`) |
| `make signoff-4stage` | release 3.0: releases 1.1 to 1.4 rebuilt to their digests, the derivative's synthesis, flow, spares, antenna step and hand-off, its sign-off run, the view reading, every own check on its layout and the property check |
| `make four-synth`, `four-place`, `four-cts`, `four-final`, `four-layout`, `four-handoff`, `four-handoff-read`, `four-own-checks`, `four-picture`, `four-nets` | release 3.0's stages, its layout with spares and the antenna step, its hand-off in `build/four_stage/antenna/handoff` and the reading of its views, its own checks, its picture, and the longest nets of a floorplan trial |
| `make signoff-92m` | release 2.0: releases 1.1 to 1.4 rebuilt to their digests, the pin table compared with release 1.4's layout, the grade's flow to its own digest, spares and hand-off, its sign-off run, the view reading, every own check on the grade's layout and the property check |
| `make grade-look`, `grade-synth`, `grade-place`, `grade-final`, `grade-layout`, `grade-handoff`, `grade-handoff-read`, `grade-own-checks`, `grade-lef`, `grade-pins`, `grade-picture` | release 2.0's first look at release 1.4's layout, its stages, its layout with spares, its hand-off in `build/grade_92m/spares/handoff` and the reading of its views, its own checks, the abstract against release 1.4's, the pin table compared, and its picture |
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

- [doc/spec.rst](doc/spec.rst): the specification, with units, pipelines, link control, crossings, memories, floorplan, clocking and scan, the 92.16 MHz grade with its first look and plan, the four-stage derivative with its outline, floorplan trials and clock tree, and the low-power revision with its power analysis, clock gates and power recovery.
- [doc/interface.rst](doc/interface.rst): ports, lane format, register map, bit-exact arithmetic, resets and every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the runs that cover them.
- [doc/integration.rst](doc/integration.rst): hand-off views and notes for chip integration.
- [doc/release.rst](doc/release.rst): releases 4.0, 3.0, 2.0, 1.4, 1.3 and 1.2, their commits, sign-off verdicts, frozen figures, changes, own checks and hand-off contents.
- [four_stage/README.rst](four_stage/README.rst): the derivative's RTL and bench patches, with every line that four stages force.
- [eco/id_revision/README.rst](eco/id_revision/README.rst): the metal-only change of release 1.4, and the procedure for a later metal-only fix.
- [eco/spare_cells/README.rst](eco/spare_cells/README.rst): the spare cells of release 1.3, their plan and ECO script.
- [eco/lane_reset_status/README.rst](eco/lane_reset_status/README.rst): the change of release 1.2, its patches and the size targets of its ECO.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and a record of each run that decided something.
- [signoff/pending](signoff/pending): every open item with its figure and reason (empty in releases 1.4, 2.0, 3.0 and 4.0).
