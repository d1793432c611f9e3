# Carvel-IQI

Carvel-IQI is the IQ impairment and phase-noise injector of a vector signal generator's baseband ASIC. It receives baseband samples over four 8b/10b lanes, deskews them, applies a programmable 2x2 gain and phase matrix and a DC offset, and rotates every sample by a frequency offset plus phase noise shaped by a cascade of three FIR, IIR and CIC stages. It delivers two complex 16-bit samples per core cycle (153.6 MS/s at 76.8 MHz) and passes the 144-bit capture bus through two registers. The block `iqi` is hardened flat on sky130hd (sky130A) with eight SRAM macros.

![Routed layout](doc/layout.png)

Routed layout of run 25 in runs/runs.rst (commit `fd7e690`, release 1.2): the SRAM columns (tables, capture channel, stages 2, 1, 0), the lane tiles at the west edge and the datapath in the south band. Release 1.2 is release 1.1's layout with 48 cells added by an ECO, which do not show at this scale; runs/15_release_1_2_eco.rst has a close-up. The picture is made by `make layout-picture` from the routed design.

## Targets and results

Every figure comes from run 25 in runs/runs.rst (commit `fd7e690`, release 1.2, `make signoff` in a clean clone with an empty build folder): the sign-off run of release 1.2's configuration and the project's own checks on its ECO layout. Timing figures that pass through an SRAM rest on the macros' typical-only Liberty view and are estimates. Clock-tree and Gray-bus figures are taken with the constraints' 5% derates at ss_100C_1v60, skew as the latest late arrival less the earliest early one, less the common clock path of the pair.

| figure | target | measured | status | run (commit) and check |
|---|---|---|---|---|
| setup slack, func and shift, ss, tt and ff, 5% OCV | at least 0 | +0.346 ns (shift, reset bound); func +1.616 ns | met | run 25 (`fd7e690`), sign-off |
| hold slack, func and shift, every corner | at least 0 | +0.087 ns (ff_n40C_1v95) | met | run 25 (`fd7e690`), sign-off |
| core_clk insertion delay and skew at ss with OCV | 3.5 ns, 0.6 ns | 2.84 ns, 0.419 ns (0.502 ns before the common-path credit) | met | run 25 (`fd7e690`), `check-clock-tree` |
| lane clock insertion delay and skew at ss with OCV | 3.0 ns, 0.5 ns | 1.49 to 1.77 ns, at most 0.168 ns | met | run 25 (`fd7e690`), `check-clock-tree` |
| Gray buses: bit delay to the first synchronizer flop, bit skew with OCV | 6.5 ns, 1.0 ns | 2.01 ns (read pointers), skew at most 0.56 ns (lane 1 write pointer); read pointers 0.37 to 0.39 ns | met | run 25 (`fd7e690`), `check-gray` |
| samples per cycle, sustained | at least 2.0 | 2.0 | met | run 25 (`fd7e690`), sign-off bench check, testbench `workload` |
| elastic-buffer read to output | at most 12 (specified 9) | 9 in every run | met | run 25 (`fd7e690`), sign-off bench check, testbench |
| restart latency spread over link restarts | 0 over at least 20 | 0 over 27 | met | run 25 (`fd7e690`), sign-off bench check, testbench `restart` |
| static IR drop per rail, 5 mW per SRAM | at most 3% | 0.045% (0.82 mV), fed over the met5 pins | met | run 25 (`fd7e690`), sign-off |
| power, sustained workload at 13.02 ns | none | 122.7 mW (estimate, SRAMs by their views) | recorded | run 25 (`fd7e690`), sign-off |
| utilization at sizing (cells, taps, macros over the core) | 45% | 45.0% (47.2% routed) | met | run 25 (`fd7e690`), `check-floorplan` |
| outline east-west to north-south | 1.25 | 1.2500 (2,431 x 1,945 um core) | met | run 25 (`fd7e690`), `check-floorplan` |
| die area | 4.74 to 4.93 mm2 | 4.834 mm2 | met | run 25 (`fd7e690`), sign-off goals |
| cells | about 36,000; 40,400 placed at three stages, corrected | 36,553 synthesized (the patched copy), 44,626 routed (release 1.1's 44,578 and the ECO's 48) | met | run 25 (`fd7e690`), sign-off, cell count of the placed and routed databases |
| DRC, LVS, antennas, router violations | none | none | met | run 25 (`fd7e690`), sign-off |
| RTL comparison of the final netlist | pass | pass, 7 of 7 items | met | run 25 (`fd7e690`), sign-off |
| lines, branches covered | 90% | 99.4%, 97.7% | met | run 25 (`fd7e690`), sign-off |
| mutants caught | 85% of 30, 70% of 20 | 97% (29), 90% (18); three survivors reasoned in runs/13 | met | run 25 (`fd7e690`), sign-off |
| scan shift through eight chains | every bit | 8 chains of 886 to 896 flops, no mismatch | met | run 25 (`fd7e690`), `check-scan` |
| control outputs known after reset (four-state) | no X | none, RTL and routed netlist | met | run 25 (`fd7e690`), `check-reset-x` |
| lane reset while RUNNING records LOST, never UNDERFLOW (property check) | proof | k-induction of 16 steps on the patched copy, fails on release 1.1 as expected | met | run 25 (`fd7e690`), `make proof`, sign-off fault |
| ECO: start cells moved, cells added and removed, nets rerouted, abstract | 0, at most 150, 100 and 350, unchanged | 0, 48 and 0, 96, unchanged | met | run 25 (`fd7e690`), sign-off frozen and goals, `make eco-lef` |
| hand-off views against flat timing with the sign-off parasitics, every port group, func at three corners and shift at two | no port kinder by over 0.02 ns | data ports within 0.004 ns; the resets' 6.5 ns bound can't be held by a view (listed below) | met for data ports | run 25 (`fd7e690`), `make eco-handoff-read` |

## Status

This is **release 1.2**, commit `fd7e690`, and it is **signed off**. The whole sign-off run of run 25 in runs/runs.rst (`make signoff` in a clean clone at `fd7e690` with an empty build folder, 52 minutes) rebuilt release 1.1 with the frozen flow, matched its final DEF to the signed-off one, applied the ECO and gave SIGNOFF PASS on release 1.2's configuration, with 32 checks passing, among them `frozen`, `faults`, `rtl`, `equiv`, DRC, LVS, timing in func and shift at three corners and the record check, and `rebuilt` and `levels` with nothing to judge. Every project check passed on the same ECO layout (floorplan, Gray buses, clock trees, scan shift, four-state reset), the abstract equals release 1.1's, and the property check passed. The release bars (`signoff run --release`) were then applied to the same build: SIGNOFF PASS with 32 checks passing, its report marked as a release, in 34 minutes. Nothing is open: signoff/pending is empty. Later commits change documents, and the ECO's make rules at `5034747`, which had run the frozen flow's stages once more in the ECO's folder without touching the judged layout (runs/15_release_1_2_eco.rst; run 26, `make signoff` at that commit in a clean clone, gave SIGNOFF PASS with the same ECO DEF and every own check passing). doc/release.rst gives the verdict lines, the frozen figures, what changed from release 1.1 (commit `43b83af`) and the hand-off package.

Release 1.2 fixes one functional fault of release 1.1, found by a property check of the link control: a reset of a lane while the link is RUNNING could be reported as UNDERFLOW in place of LOST, when metastability let the core see the cleared write pointer one cycle before the lane's `aligned` level fell (runs/14_lane_reset_proof.rst). The deskew unit now records the cause one core cycle after the stop. The STATUS event bits therefore appear one core cycle later, and nothing else at the ports changes. The check proves the fix by induction, and a sign-off fault shows in every run that it fails on release 1.1's logic.

The change is an ECO. Release 1.1's RTL (`rtl/`, locked) and flow (`flow/`) stay as they were, and make still rebuilds release 1.1 from them; `make signoff-release-1.1` signs it off on its own configuration, `signoff/iqi.toml`. The change is a patch in `eco/lane_reset_status`, which make applies to a copy of the RTL and testbench. The ECO script copies the new registers and their cones from the patched copy's synthesis into release 1.1's final database, which must match the signed-off DEF by its digest: 48 cells added, none moved, removed or resized, 96 nets routed again, the abstract unchanged (runs/15_release_1_2_eco.rst). Release 1.2's configuration is `signoff/iqi_eco.toml`.

The RTL was frozen at commit `9e7e1ac`, and changed once since, at commit `7a72bbb`, for the sign-off `rtl` check (runs/10_signoff_pass.rst). The planned size of about 36,000 cells is corrected to the measured 40,400 placed cells at three noise stages, as the specification states.

Known weaknesses: the timing views can't hold the resets' bound of 6.5 ns from the pin to the reset synchronizers, so the integration notes give the block's own delay from each reset pin for the chip to bound. Three mutants survive, each reasoned from the RTL (runs/13_mutant_survivors.rst). The property check has two real lanes, lane clocks at one fixed phase and one lane reset per run; an early version of its clock model showed that the lower edge of the release window has no margin against a lane phase that wanders, which the interface excludes. A core reset alone applied while the clock is stopped in test mode, outside the interface's reset minimum, let the register side take a request on a stale view of the core in simulation. Hold in test capture is timed only by the flow; the SRAM timing and power figures rest on typical-only views; the hand-off views have been read only in an empty top, not at a chip level.

## Building and testing

The sign-off command `signoff` (1.6d) is a tool that this project needs: it judges what the flow builds, and only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation, equivalence and property-check tools, their versions and the step each one runs are listed in [tools/README.rst](tools/README.rst). The SRAM views come from sky130_sram_macros.

| command | what it does |
|---|---|
| `make test` | CI: the sign-off command's lock, design, bench, mutant and coverage checks for release 1.1 and for the patched copy of release 1.2, the property check, beside the flow through placement, the floorplan check, the equivalence proof of the placed netlist against the RTL and the early sign-off run on the placed DEF |
| `make signoff` | release 1.2: a clean rebuild of release 1.1 to GDS, the ECO, the hand-off views, the whole sign-off run, the project's own checks on the ECO layout and the property check (about an hour, most of it DRC) |
| `make eco-layout`, `eco-handoff`, `eco-handoff-read` | the ECO layout and its GDS, the release 1.2 hand-off package in `build/eco/lane_reset_status/handoff`, and its views read beside flat timing with the sign-off parasitics |
| `make proof`, `proof-released`, `proof-trace` | the property check of the lane-reset status: induction on the patched copy, the bounded check that fails on release 1.1, the bounded check on the patched copy |
| `make signoff-release-1.1` | release 1.1 alone: a clean rebuild to GDS, its sign-off run and the own checks |
| `make final handoff`, `make handoff-read` | release 1.1's layout and hand-off package in `build/iqi/handoff`, and its reading |
| `make bench`, `make mutants`, `make coverage` | the testbench checks of release 1.1 alone |
| `make check-floorplan`, `check-gray`, `check-clock-tree`, `check-scan`, `check-reset-x` | the project's own checks |

`build/` is the only output folder. Every stage redoes when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with units, pipelines, link control, crossings, memories, floorplan, clocking and scan.
- [doc/interface.rst](doc/interface.rst): ports, lane format, register map, bit-exact arithmetic, resets and every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the runs that cover them.
- [doc/integration.rst](doc/integration.rst): hand-off views and notes for chip integration.
- [doc/release.rst](doc/release.rst): release 1.2, its commit, sign-off verdicts, frozen figures, changes from 1.1, own checks and hand-off contents.
- [eco/lane_reset_status/README.rst](eco/lane_reset_status/README.rst): the change of release 1.2, its patches and the size targets of its ECO.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and a record of each run that decided something.
- [signoff/pending](signoff/pending): every open item with its figure and reason (empty in release 1.2).
