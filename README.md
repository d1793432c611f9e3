# Carvel-IQI

Carvel-IQI is the IQ impairment and phase-noise injector of a vector signal generator's baseband ASIC. It receives baseband samples over four 8b/10b lanes, deskews them, applies a programmable 2x2 gain and phase matrix and a DC offset, and rotates every sample by a frequency offset plus phase noise shaped by a cascade of three FIR, IIR and CIC stages. It delivers two complex 16-bit samples per core cycle and passes the 144-bit capture bus through two registers. The block `iqi` is hardened flat on sky130hd (sky130A) in four parts: release 1.4 at 76.8 MHz (153.6 MS/s) with eight SRAM macros, release 2.0, the same function at 92.16 MHz (184.32 MS/s) in release 1.4's outline and pins, release 3.0, a derivative with a fourth noise stage and ten SRAMs in an outline of its own, and release 4.0, release 1.4's function at lower power in release 1.4's outline and pins. Releases 2.0 and 3.0 were laid out again with a mend of the link status and the register port, release 4.0 took the mend by an ECO on its first layout, and release 1.4 carries both faults (Status).

![Routed layout](doc/layout.png)

Routed layout of release 4.0 with the mend, run 80 in runs/runs.rst (commit `0d55c52`, DEF 73c8e9a8; the working build of run 78 gives the same DEF): release 1.4's floorplan, with the tables and the stage columns in one row of macros, the capture channel between the tables and stage 2, the lane tiles at the west edge of the south band and the datapath east of them. The picture is made by `make low-picture` and scaled to 800 pixels; the mend's cells are highlighted in runs/excerpts/run80_mend_cells.png (release 1.2's close-up script, which `make low-mend-picture` runs, on run 80's DEF, scaled to 800 pixels). The layouts of releases 2.0 and 3.0 as laid out again with the mend are runs/excerpts/run71_layout.png and run72_layout.png, made by `make grade-picture` and `make four-picture` in the builds of runs 71 and 72 and scaled to 800 pixels, their first layouts are runs/excerpts/run42_layout.png and run49_layout.png, and release 1.4's and its metal-only change are shown in runs/17_release_1_4_id_revision.rst.

## Targets and results

Release 1.4's figures come from run 36 in runs/runs.rst (commit `a803b56`, `make signoff` in a clean clone), release 2.0's from run 71 (commit `a4cb5c1`, `make signoff-92m` in a clean clone), release 3.0's from run 72 (commit `a27b57e`, `make signoff-4stage` in a clean clone), release 4.0's from run 80 (commit `0d55c52`, `make signoff-lowpower` in a clean clone), each from the sign-off run of its own configuration and the project's own checks on its layout. Timing figures that pass through an SRAM rest on the macros' typical-only Liberty view and are estimates. Clock-tree and Gray-bus figures are taken with the constraints' 5% derates at ss_100C_1v60, skew as the latest late arrival less the earliest early one, less the common clock path of the pair. Logic cells are the cells that synthesis and scan put in, routed cells every cell of the final layout other than fill and taps, and spares are counted apart. Every target of the limits is met in all four releases, each is signed off by a clean `make` of its own configuration and its release run, and nothing is in signoff/pending. Release 1.4 misses the two rules of the interface document that the mend restores, as the table's two rows below the property check say. Release 4.0's power goal is met with 2.92 mW to spare, 0.08 mW short of the 3 mW aimed at. Open are the mutant survivors noted in the table and the weaknesses listed under Status.

| figure | target | release 1.4, 76.8 MHz: run 36 (`a803b56`), not mended | release 2.0, 92.16 MHz, mended: run 71 (`a4cb5c1`) | release 3.0, four stages, 76.8 MHz, mended: run 72 (`a27b57e`) | release 4.0, low power, 76.8 MHz, mended by an ECO: run 80 (`0d55c52`) | status of the figure, every release | check |
|---|---|---|---|---|---|---|---|
| core and lane clock period | 13.02 ns; 10.85 ns for release 2.0 | 13.02 ns | 10.85 ns | 13.02 ns | 13.02 ns | met | sign-off `sdc` |
| setup slack, func and shift, ss, tt and ff, 5% OCV | at least 0 | +0.345 ns (shift, reset bound); func +1.617 ns | +0.690 ns (shift); func +1.047 ns | +1.279 ns (shift); func +1.523 ns | +0.734 ns (func, after power recovery to a 0.65 ns floor); shift +1.023 ns | met | sign-off `slack` |
| hold slack, func and shift, every corner | at least 0 | +0.087 ns (ff_n40C_1v95) | +0.042 ns (func, ff_n40C_1v95) | +0.032 ns (ff_n40C_1v95) | +0.104 ns (ff_n40C_1v95) | met | sign-off `slack` |
| core_clk insertion delay and skew at ss with OCV | 3.5 ns, 0.6 ns | 2.84 ns, 0.420 ns | 3.036 ns, 0.556 ns (0.622 ns before the common-path credit) | 3.364 ns, 0.541 ns (0.614 ns before the common-path credit) | 3.449 ns, 0.549 ns (0.617 ns before the common-path credit) | met | `check-clock-tree` |
| lane clock insertion delay and skew at ss with OCV | 3.0 ns, 0.5 ns | 1.49 to 1.77 ns, at most 0.168 ns | 1.52 to 1.79 ns, at most 0.162 ns | 1.54 to 2.40 ns, at most 0.346 ns | 1.99 to 2.60 ns, at most 0.491 ns | met | `check-clock-tree` |
| clock-pin slew at tt_025C_1v80 | at most 150 ps | 117 ps | 134 ps | 116 ps | 127 ps at register pins; table low's port-0 SRAM pin 0.17 ns, listed (design review LF2) | met | sign-off `clocks` |
| Gray buses: bit delay to the first synchronizer flop, bit skew with OCV | 6.5 ns, 1.0 ns | 2.01 ns, at most 0.56 ns | 2.03 ns, at most 0.442 ns (lane 2 read pointer) | 2.02 ns, at most 0.411 ns (lane 0 read pointer) | 2.02 ns, at most 0.572 ns (lane 2 read pointer) | met; every bus of every layout in doc/integration.rst, Gray-bus report | `check-gray` |
| samples per cycle, sustained | at least 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | met | sign-off bench, testbench `workload` |
| elastic-buffer read to output | at most 12 (specified 9) | 9 in every run | 9 in every run | 9 in every run | 9 in every run | met | sign-off bench |
| restart latency spread over link restarts | 0 over at least 20 | 0 over 27 | 0 over 27 | 0 over 27 | 0 over 27 | met | sign-off bench, testbench `restart` |
| static IR drop per rail | at most 3% | 0.045% (0.82 mV) at 5 mW per SRAM | 0.054% (0.98 mV) at 6.0 mW per SRAM | 0.045% (0.82 mV) at 5 mW per SRAM, ten SRAMs | 0.028% (0.50 mV) at 5 mW per SRAM | met | sign-off `ir` |
| power, sustained workload | none; at most 105.0 mW for release 4.0 | 122.7 mW at 13.02 ns | 147.8 mW at 10.85 ns | 140.5 mW at 13.02 ns | 102.1 mW at 13.02 ns (goal at most 105.0 mW; 2.92 mW to spare, 0.08 mW short of the 3 mW aimed at) | release 4.0 met; the others recorded, no target | sign-off `power`, `goals` (estimate, SRAMs by their views) |
| utilization at sizing (cells, taps, macros over the core) | 45% +- 0.5% | 45.0% (47.3% routed) | 45.3% in release 1.4's core (47.6% placed) | 45.0% in its own core (47.6% placed) | 44.8% in release 1.4's core | met | `check-floorplan` |
| outline, pins and supply pins | release 1.4's for release 2.0; release 1.4's ports and pin order for release 3.0 | 2,431 x 1,945 um core, 537 pins | equal to release 1.4's: outline, ports, pin shapes and order, 537 pins and 676 shapes; abstract equal in outline and pins | own outline by the derivative's sizing rule, 2,659.26 x 2,129.76 um core (0.46 um narrower than the first delivery's); ports and pin order equal to release 1.4's | equal to release 1.4's: outline, ports, pin shapes and order; abstract equal in outline, pins and obstructions | met | sign-off `frozen`, `check-floorplan`, `make grade-lef` |
| die area | 4.74 to 4.93 mm2; 5.62 to 5.96 mm2 for release 3.0 | 4.834 mm2 | 4.834 mm2 | 5.781 mm2 | 4.834 mm2 | met | sign-off `goals` |
| cells | about 36,000; 40,400 placed, corrected; release 3.0 about 43,000 placed, ceiling 77,000 | 36,636 synthesized; routed 44,626 without spares (37,084 logic), 826 spare cells; 45,452 in the sign-off count | 39,742 synthesized; 48,182 in the sign-off count with 767 spare cells | 39,545 synthesized; 48,647 in the sign-off count with 832 spare cells | 35,401 synthesized from the mended copy, whose cones the ECO took into the first layout's netlist of 35,233; 44,591 in the sign-off count with 840 spare cells | met | sign-off `size`, `check-spares` |
| spare cells | 1.5% to 3% of the logic cells, a complete cluster within 200 um of every logic cell, one in each lane tile and the register port (and stage 3's column in release 3.0) | 767 spares (2.07%), 198.8 um as placed; 2 used by the metal-only change | 767 spares in 59 clusters (1.92%), 199.8 um; every lane tile and the register port hold one; 2,596 of 2,596 inputs tied | 832 spares in 64 clusters (2.08%), 199.9 um; every lane tile, the register port and stage 3's column hold one; 2,816 of 2,816 inputs tied | 780 spares in 60 clusters (2.19%), 199.9 um; every lane tile and the register port hold one; 2,640 of 2,640 inputs tied | met (release 1.4 as placed) | `check-spares`, sign-off `faults` |
| DRC, LVS, antennas, router violations | none | none | none | none | none | met | sign-off |
| RTL comparison and equivalence of the final netlist | pass | pass | pass, 7 of 7 and 6 of 6 | pass | pass | met | sign-off `rtl`, `equiv` |
| lines, branches covered | 90% | 99.4%, 97.7% | 99.4%, 97.7% | 99.4%, 97.7% | 99.4%, 97.7% | met | sign-off `coverage` |
| mutants caught | 85% of 30, 70% of 20 | 97% (29), 90% (18) | 97% (29), 80% (16); survivors as in release 2.0's first layout and one in the mend's drop term, reasoned (design review MS5) | 97% (29), 90% (18); survivors as in release 1.4 but one, which is the mend's drop term, reasoned (design review MS5) | 90% (27), 85% (17); survivors as in the first layout, one power-only SRAM port gate more, and the mend's drop term (design review LP3, MS5) | met; survivors listed (design review GR9, LP3, MS5) | sign-off `mutants` |
| scan shift through eight chains | every bit | 8 chains of 886 to 896 flops | 8 chains of 888 to 889 flops, no mismatch | 8 chains of 957 to 958 flops, no mismatch | 8 chains of 889 to 893 flops, no mismatch | met | `check-scan` |
| control outputs known after reset (four-state) | no X | none | none, RTL and routed netlist | none, RTL and routed netlist | none, RTL and routed netlist | met | `check-reset-x` |
| lane reset while RUNNING records LOST (property check) | proof | pass on release 1.2's link logic, which release 1.4 keeps | pass on the mended copy (`make proof-mend`) | pass on the mended copy (`make proof-mend`) | pass on its mended copy, gated buffer entries with a latch model of the gate cell (`make low-proof`, run 80) | met | `make proof`, `proof-mend`, `low-proof`, sign-off `faults` |
| OVERFLOW set when an overflow stops the link in ARM or ARMED | interface document, STATUS | not met: the fault stays (not laid out again) | met (mended) | met (mended) | met (mended by an ECO) | met in releases 2.0, 3.0 and 4.0; open in 1.4 (design review MS1) | sign-off bench, testbench `window` and `test_mode` |
| transfer after a register reset in a HISTORY wait acknowledged within 32 reg_clk cycles | interface document, Transfer | not met: waits for the clearing pass (not laid out again) | met (mended) | met (mended) | met (mended by an ECO) | met in releases 2.0, 3.0 and 4.0; open in 1.4 (design review MS2) | sign-off bench, testbench `resets` |
| ID register at gate level | `0x49510183`; `0x49510184` for release 3.0 | `0x49510183` | `0x49510183` (release 1.4's bench at 10.85 ns) | `0x49510184` | `0x49510183` | met | sign-off `gatesim` |
| hand-off views against flat timing with the sign-off parasitics | no data port group kinder by over 0.02 ns | within 0.004 ns | within 0.003 ns | within 0.003 ns | within 0.005 ns | met | `make revision-handoff-read`, `make grade-handoff-read`, `make four-handoff-read` |

## Status

Two faults were found in the RTL that releases 1.4 to 4.0 share (design review MS1 and MS2): an overflow that stops the link while it is ARM or ARMED sets no OVERFLOW bit, and after a register reset abandons a HISTORY read that waits for the clearing pass, later transfers wait for the pass too, past the 32 `reg_clk` cycles of the interface document. The mend is a patch on release 1.4's patched copy (`mend/rtl.patch`, with the tests in `mend/tb.patch`). Releases 2.0 and 3.0 are built from the mended copy and were laid out again, and release 4.0, release 1.4's function in release 1.4's slot, took the mend by an ECO on its signed-off first layout (`mend/README.rst`), so the 76.8 MHz slot has a mended release. **Release 1.4 was not laid out again and carries both faults.** The ID register reads the same value with and without the mend, so software can't tell a mended release from the first layout of the same release by it. The local CI run (`.ci/run` with an empty environment and HOME, a fresh clone) passed in 859 s at `0d55c52`, in 1026 s at `3bbefd7` and in 898 s at `26c933b`, with the property checks on the mended copy and on release 4.0's mended copy.

**Release 2.0** is commit `a4cb5c1`, laid out again from the mended copy, and it is **signed off**. Run 71, `make signoff-92m` in a clean clone at `a4cb5c1` with an empty build folder (72 minutes), rebuilt releases 1.1 to 1.4 to their digests, found the pin table equal to release 1.4's, built the grade's layout to its new digest (DEF 1b990c30), its spares and hand-off, and gave SIGNOFF PASS on `signoff/iqi_92m.toml` (name `iqi-92m`) with 32 checks passing, among them `frozen` (ports, pins, pin order and outline equal to release 1.4's), `goals`, `faults` (with the lane-reset fault on the mended copy), `rtl`, `equiv`, `gatesim`, `mutants`, timing in func and shift at three corners and `record` against the rows of run 67. In the same make the abstract comparison (outline and pins equal to release 1.4's), the view reading, every own check and the property check on the mended copy passed. The release bars (`signoff run --release`, run 75) passed on the same build. The ECO stage put a buffer ahead of 11 early leaves of the core tree.

**Release 3.0** is commit `a27b57e`, laid out again from the mended copy, and it is **signed off**. Run 72, `make signoff-4stage` in a clean clone at `a27b57e` with an empty build folder (76 minutes), rebuilt releases 1.1 to 1.4 to their digests, built the derivative's layout (DEF 5b691feb), its spares, antenna step and hand-off, and gave SIGNOFF PASS on `signoff/iqi_4stage.toml` (name `iqi-4stage`) with 32 checks passing, among them `frozen` (ports and pin order equal to release 1.4's), `goals`, `faults`, `rtl`, `equiv`, `gatesim`, DRC, LVS, timing in func and shift at three corners and `record` against the rows of run 68. The view reading, every own check and the property check on the mended copy passed in the same make. The release bars (`signoff run --release`, run 77) passed on the same build. Its outline follows the derivative's sizing rule from the mended netlist, whose cells take 511 um2 less, so the core is 2,659.26 um wide, 0.46 um narrower than the first delivery's. Against the first delivery's floorplan (rebuilt at `adf4003`), 166 pins moved 0.46 um west (the sample outputs on the east edge, the register port on the north edge, and the clock, reset and test ports on the south edge), the supply straps are 0.46 um shorter, and the other 369 pins keep their places. The chip must take the new abstract. A layout with the first delivery's core, whose die and pin shapes then equal the first delivery's, gave a core tree of 3.26 to 3.69 ns at the tree step that 471 delay buffers did not mend (trial D15). The ECO stage puts a buffer ahead of each core leaf more than 0.62 ns ahead of the latest, as release 2.0's does (157 leaves), and the antenna step buffered one SRAM pin.

**Release 4.0** is commit `0d55c52`, the low-power revision of release 1.4 in release 1.4's outline and pins, with the mend put into its first layout by an ECO, and it is **signed off**. Run 80, `make signoff-lowpower` in a clean clone at `0d55c52` with an empty build folder (58 minutes), rebuilt releases 1.1 to 1.4 and release 4.0's first layout to their digests (the start, DEF 7ac3dfd2, checked before the ECO), synthesized release 4.0's mended copy, put its four new registers and the new cones of nine registers into the routed database with every start cell locked (96 cells in, 12 out, 154 nets routed again; DEF 73c8e9a8, the same as the working build's), and gave SIGNOFF PASS on `signoff/iqi_lowpower.toml` (name `iqi-lowpower`) with 32 checks passing, among them `frozen` (ports, pins, pin order and outline equal to release 1.4's), `goals`, `faults` (the lane-reset fault on the mended copy), `rtl`, `equiv` (the final netlist against the mended copy's synthesis), `gatesim` (the bench with the `window` and `resets` runs on the final netlist), DRC, LVS, timing in func and shift at three corners and `record` against the rows of run 79. In the same make the abstract comparison (outline, pins and obstructions equal to release 1.4's), the view reading, the output comparison with release 1.4's mended copy, every own check and the property check on the mended copy passed. The release bars (`signoff run --release`, run 81) passed on the same build, and run 82, the same make at `1d537c8`, where the ECO scripts of releases 1.2 and 4.0 source a shared start and end, rebuilt both DEFs to the same digests and passed, as did run 83 at `410808b`, where both ECOs take one cone script (`flow/cones.py`) and shared gate and sweep steps. The clock trees, Gray buses, spares and the power recovery's sizes are the first layout's; the four new registers add four sinks to one core leaf and four flops to scan chain 3. The first layout (`4d770be`, runs 64 and 76) carries both faults.

**Release 1.4** is commit `a803b56`, and it is **signed off** as first delivered, with both faults: run 36, `make signoff` in a clean clone with an empty build folder, gave SIGNOFF PASS with 32 checks, and the release bars (`signoff run --release`) passed on the same build. Runs 71, 72, 76, 80, 82 and 83 rebuilt releases 1.1 to 1.4 to their digests (683474c8, 2fc415f4, 77593c0b, a3e3f9f5). Its layouts are a chain of changes: the lane-reset status change of release 1.2 as an ECO on release 1.1, the spares of release 1.3 and the ID revision of release 1.4 in metal alone (specification, section Metal-only change of release 1.4). `make signoff-release-1.3`, `signoff-release-1.2` and `signoff-release-1.1` sign the older ones off on their own configurations.

The RTL was frozen at commit `9e7e1ac`, and changed once since, at commit `7a72bbb`, for the sign-off `rtl` check (runs/10_signoff_pass.rst). Every later change of function is a patch on a copy: release 1.2's status change, release 1.4's ID revision, the mend, the derivative's stage count and release 4.0's clock gates. The planned size of about 36,000 cells is corrected to the measured 40,400 placed cells at three noise stages, as the specification states.

Known weaknesses of releases 2.0 and 3.0: one mutant in the mend's drop term survives in both, as in release 4.0 (``access_done`` stuck at 0 where it clears the wait), since the only difference it makes, a stale wait that a register reset then drops, changes no port (design review MS5); release 2.0 catches 16 of 20 control mutants against 17 before. Release 3.0's hold slack is +0.032 ns at the fast corner, under the flow's repair margin of 0.1 ns, and its spares reach every logic cell within 199.9 um; one spare cluster (c61) stands under routed met1. Release 2.0's spares reach every logic cell within 199.8 um. Known weaknesses of release 4.0: the workload's power is 102.1 mW, 2.92 mW under the goal, 0.08 mW short of the 3 mW aimed at; lane 3's skew is 0.491 ns against 0.5 ns; table low's port-0 gate stands 180 um from the macro's clock pin, which reads 0.17 ns of slew at the typical corner (sign-off `clocks` judges register pins, which read at most 127 ps); besides release 1.4's survivors, two power-only SRAM port gate mutants and the mend's drop term survive (design review LP3, MS5); the mend's synthesis lends the ECO only its cones, so the delivered netlist is the first synthesis's with the ECO's cells, held to the mended synthesis by sign-off `equiv` (design review ME2). Known weaknesses of every release: the timing views can't hold the resets' bound of 6.5 ns from the pin to the reset synchronizers, so the integration notes give the block's own delay from each reset pin for the chip to bound. The bench's noise-spectrum run checks no null at stage 3's rate in release 3.0. The property check has two real lanes, lane clocks at one fixed phase and one lane reset per run, and it covers no overflow. Hold in test capture is timed only by the flow; the SRAM timing and power figures rest on typical-only views; the hand-off views have been read only in an empty top, not at a chip level. In release 1.4, with c07 used, 633 logic cells near the read multiplexer lie up to 268.4 um from a complete cluster. The spare flip-flops' clocks are tied, and no change has used one yet.

## Building and testing

The sign-off command `signoff` (1.6d) is a tool that this project needs: it judges what the flow builds, and only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation, equivalence and property-check tools, their versions and the step each one runs are listed in [tools/README.rst](tools/README.rst). The SRAM views come from sky130_sram_macros.

| command | what it does |
|---|---|---|---|---|---|---|---|
| `make test` | CI: the sign-off command's lock, design, bench, mutant and coverage checks for release 1.1, for the patched copies of releases 1.2 and 1.4, the grade's copy and the derivative's copy, the cases of the spare check, the mask list, the pin table and the abstract comparison, and the property check on the copies of releases 1.2, 2.0 and 4.0, beside release 1.1's flow through placement with its floorplan check, equivalence proof and early sign-off run, and the grade's flow through placement with its floorplan check against release 1.4's pin table and its early sign-off run, and the same function checks, flow through placement, floorplan check and early sign-off run for releases 3.0 and 4.0 |
| `make signoff-lowpower` | release 4.0: releases 1.1 to 1.4 rebuilt to their digests, the pin table compared with release 1.4's layout, the revision's synthesis, flow, spares and power recovery, the mended copy's synthesis and the mend's ECO on that layout, its hand-off, the abstract against release 1.4's, its sign-off run, the view reading, the output comparison with release 1.4's mended copy, every own check on its layout and the property check on its mended copy |
| `make low-synth`, `low-place`, `low-cts`, `low-final`, `low-layout`, `low-mend-source`, `low-mend-synth`, `low-mend-layout`, `low-handoff`, `low-handoff-read`, `low-own-checks`, `low-lef`, `low-picture`, `low-mend-picture`, `compare-outputs`, `power-table` | release 4.0's stages, its first layout with spares and power recovery, its mended copy and that copy's synthesis, the mend's ECO on the first layout into `build/low_power/mend/final`, its hand-off in `build/low_power/mend/handoff` and the reading of its views, its own checks, the abstract against release 1.4's, its picture and the mend's cells highlighted, the cycle-for-cycle output comparison with release 1.4's mended copy, and the power of a sign-off run by unit and group (`POWER_RUN=FOLDER`) |
| `make signoff-4stage` | release 3.0: releases 1.1 to 1.4 rebuilt to their digests, the derivative's synthesis, flow, spares, antenna step and hand-off, its sign-off run, the view reading, every own check on its layout and the property check on the mended copy |
| `make four-synth`, `four-place`, `four-cts`, `four-final`, `four-layout`, `four-handoff`, `four-handoff-read`, `four-own-checks`, `four-picture`, `four-nets` | release 3.0's stages, its layout with spares and the antenna step, its hand-off in `build/four_stage/antenna/handoff` and the reading of its views, its own checks, its picture, and the longest nets of a floorplan trial |
| `make signoff-92m` | release 2.0: releases 1.1 to 1.4 rebuilt to their digests, the pin table compared with release 1.4's layout, the grade's flow to its own digest, spares and hand-off, its sign-off run, the view reading, every own check on the grade's layout and the property check on the mended copy |
| `make grade-look`, `grade-synth`, `grade-place`, `grade-final`, `grade-layout`, `grade-handoff`, `grade-handoff-read`, `grade-own-checks`, `grade-lef`, `grade-pins`, `grade-picture` | release 2.0's first look at release 1.4's layout, its stages, its layout with spares, its hand-off in `build/grade_92m/spares/handoff` and the reading of its views, its own checks, the abstract against release 1.4's, the pin table compared, and its picture |
| `make signoff` | release 1.4: a clean rebuild of release 1.1 to GDS, the 1.2 ECO, the spare plan compared, the spares, the metal-only change, the spare check with the change's list, the mask list, the hand-off views, the whole sign-off run, the project's own checks on the 1.4 layout, the read path's slack and the property check (about 70 minutes, most of it DRC and the faults) |
| `make revision-layout`, `revision-handoff`, `revision-handoff-read`, `revision-check`, `revision-masks`, `revision-pictures`, `revision-read-path` | the 1.4 layout and its GDS, the release 1.4 hand-off package with the spare and mask lists in `build/eco/id_revision/handoff`, its views read beside flat timing with the sign-off parasitics, the spare check, the mask list, the pictures, and the changed read path's slack in releases 1.3 and 1.4 |
| `make signoff-release-1.3` | release 1.3: a clean rebuild of releases 1.1 and 1.2, the spares, its sign-off run, own checks and the property check |
| `make spare-layout`, `spare-handoff`, `spare-handoff-read`, `spare-check`, `spare-pictures` | the 1.3 layout and its GDS, the release 1.3 hand-off package with the spare list in `build/eco/spare_cells/handoff`, its views read beside flat timing with the sign-off parasitics, the spare check, and the pictures |
| `make spare-plan` | the plan of the spares written again from release 1.2's final DEF and compared with `eco/spare_cells/spares.tsv` |
| `make signoff-release-1.2` | release 1.2: a clean rebuild of release 1.1, the ECO, its sign-off run, own checks and the property check |
| `make eco-layout`, `eco-handoff`, `eco-handoff-read` | the release 1.2 layout, hand-off package in `build/eco/lane_reset_status/handoff` and its reading |
| `make proof`, `proof-released`, `proof-trace` | the property check of the lane-reset status: induction on the patched copy, the bounded check that fails on release 1.1, the bounded check on the patched copy |
| `make proof-mend`, `proof-mend-trace`, `low-proof`, `low-proof-trace` | the same induction and bounded check on the mended copy of releases 2.0 and 3.0, and on release 4.0's copy with its gated buffer entries |
| `make mend-source` | release 1.4's patched copy with the mend of the link status and the register port (`mend/`), from which releases 2.0 and 3.0 and release 4.0's mended copy are built |
| `python3 scripts/gray_table.py OUT TITLE LOG ...` | the table of every Gray bus from the Gray-bus check's log of each layout (doc/gray_buses.rst) |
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
- [doc/integration.rst](doc/integration.rst): hand-off views and notes for chip integration, with the Gray-bus table of every delivered layout (doc/gray_buses.rst, generated).
- [mend/README.rst](mend/README.rst): the mend of the link status and the register port, its patches, the releases built with it and release 4.0's ECO.
- [doc/release.rst](doc/release.rst): releases 4.0, 3.0, 2.0, 1.4, 1.3 and 1.2, their commits, sign-off verdicts, frozen figures, changes, own checks and hand-off contents.
- [four_stage/README.rst](four_stage/README.rst): the derivative's RTL and bench patches, with every line that four stages force.
- [eco/id_revision/README.rst](eco/id_revision/README.rst): the metal-only change of release 1.4, and the procedure for a later metal-only fix.
- [eco/spare_cells/README.rst](eco/spare_cells/README.rst): the spare cells of release 1.3, their plan and ECO script.
- [eco/lane_reset_status/README.rst](eco/lane_reset_status/README.rst): the change of release 1.2, its patches and the size targets of its ECO.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and a record of each run that decided something.
- [signoff/pending](signoff/pending): every open item with its figure and reason (empty in releases 1.4, 2.0, 3.0 and 4.0).
