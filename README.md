# Carvel-IQI

Carvel-IQI is the IQ impairment and phase-noise injector of a vector signal generator's baseband ASIC. It receives baseband samples over four 8b/10b lanes, deskews them, applies a programmable 2x2 gain and phase matrix and a DC offset, and rotates every sample by a frequency offset plus phase noise shaped by a cascade of three FIR, IIR and CIC stages. It delivers two complex 16-bit samples per core cycle (153.6 MS/s at 76.8 MHz) and passes the 144-bit capture bus through two registers. The block `iqi` is hardened flat on sky130hd (sky130A) with eight SRAM macros.

![Routed layout](doc/layout.png)

Routed layout of run 22 in runs/runs.rst (commit `43b83af`, release 1.1, the same layout as run 21): the SRAM columns (tables, capture channel, stages 2, 1, 0), the lane tiles at the west edge and the datapath in the south band. The picture is made by `make layout-picture` from the routed design.

## Targets and results

Every figure comes from run 22 in runs/runs.rst (commit `43b83af`, release 1.1, `make signoff` in a clean clone with an empty build folder): the sign-off run and the project's own checks on its layout. Timing figures that pass through an SRAM rest on the macros' typical-only Liberty view and are estimates. Clock-tree and Gray-bus figures are taken with the constraints' 5% derates at ss_100C_1v60, skew as the latest late arrival less the earliest early one, less the common clock path of the pair.

| figure | target | measured | status | run (commit) and check |
|---|---|---|---|---|
| setup slack, func and shift, ss, tt and ff, 5% OCV | at least 0 | +0.346 ns (shift, reset bound); func +1.638 ns | met | run 22 (`43b83af`), sign-off |
| hold slack, func and shift, every corner | at least 0 | +0.086 ns (ff_n40C_1v95) | met | run 22 (`43b83af`), sign-off |
| core_clk insertion delay and skew at ss with OCV | 3.5 ns, 0.6 ns | 2.84 ns, 0.419 ns (0.502 ns before the common-path credit) | met | run 22 (`43b83af`), `check-clock-tree` |
| lane clock insertion delay and skew at ss with OCV | 3.0 ns, 0.5 ns | 1.49 to 1.77 ns, at most 0.168 ns | met | run 22 (`43b83af`), `check-clock-tree` |
| Gray buses: bit delay to the first synchronizer flop, bit skew with OCV | 6.5 ns, 1.0 ns | 2.01 ns (read pointers), skew at most 0.56 ns (lane 1 write pointer); read pointers 0.37 to 0.39 ns | met | run 22 (`43b83af`), `check-gray` |
| samples per cycle, sustained | at least 2.0 | 2.0 | met | run 22 (`43b83af`), sign-off bench check, testbench `workload` |
| elastic-buffer read to output | at most 12 (specified 9) | 9 in every run | met | run 22 (`43b83af`), sign-off bench check, testbench |
| restart latency spread over link restarts | 0 over at least 20 | 0 over 27 | met | run 22 (`43b83af`), sign-off bench check, testbench `restart` |
| static IR drop per rail, 5 mW per SRAM | at most 3% | 0.045% (0.82 mV), fed over the met5 pins | met | run 22 (`43b83af`), sign-off |
| power, sustained workload at 13.02 ns | none | 122.7 mW (estimate, SRAMs by their views) | recorded | run 22 (`43b83af`), sign-off |
| utilization at sizing (cells, taps, macros over the core) | 45% | 45.0% (47.2% routed) | met | run 22 (`43b83af`), `check-floorplan` |
| outline east-west to north-south | 1.25 | 1.2500 (2,431 x 1,945 um core) | met | run 22 (`43b83af`), `check-floorplan` |
| die area | 4.74 to 4.93 mm2 | 4.834 mm2 | met | run 22 (`43b83af`), sign-off goals |
| cells | about 36,000; 40,400 placed at three stages, corrected | 36,748 synthesized, 40,594 placed and repaired, 44,578 routed | met | run 22 (`43b83af`), sign-off, cell count of the placed and routed databases |
| DRC, LVS, antennas, router violations | none | none | met | run 22 (`43b83af`), sign-off |
| RTL comparison of the final netlist | pass | pass, 7 of 7 items | met | run 22 (`43b83af`), sign-off |
| lines, branches covered | 90% | 99.4%, 97.6% | met | run 22 (`43b83af`), sign-off |
| mutants caught | 85% of 30, 70% of 20 | 97% (29), 90% (18); three survivors reasoned in runs/13 | met | run 22 (`43b83af`), sign-off |
| scan shift through eight chains | every bit | 8 chains of 886 to 887 flops, no mismatch | met | run 22 (`43b83af`), `check-scan` |
| control outputs known after reset (four-state) | no X | none, RTL and routed netlist | met | run 22 (`43b83af`), `check-reset-x` |
| hand-off views against flat timing with the sign-off parasitics, every port group, func at three corners and shift at two | no port kinder by over 0.02 ns | data ports within 0.004 ns; the resets' 6.5 ns bound can't be held by a view (listed below) | met for data ports | run 22 (`43b83af`), `make handoff-read` |

## Status

This is **release 1.1**, commit `43b83af`, and it is **signed off**. The whole sign-off run of run 22 in runs/runs.rst (`make signoff` in a clean clone at `43b83af` with an empty build folder, 29 minutes) gave SIGNOFF PASS, with 30 checks passing, among them `rtl`, DRC, LVS, timing in func and shift at three corners and the record check, and `frozen`, `rebuilt`, `levels` and `faults` with nothing to judge. Every project check passed on the same layout: floorplan, Gray buses, clock trees, scan shift and four-state reset. The release bars (`signoff run --release`, nothing open) were then applied to the same build: SIGNOFF PASS with 30 checks passing, in 24 minutes, its report marked as a release. Nothing is open: signoff/pending is empty. Run 21 at `53ad891` had passed the same way, with its release run; `43b83af` only simplifies code that the change had written twice or more intricately than needed, and the layout, views, check tables and reading table stayed the same files. doc/release.rst gives the verdict lines, what changed from release 1.0 (commit `82021ef`) and the hand-off package.

Release 1.1 corrects the hand-off timing views of 1.0, which were kinder than flat sign-off timing at the core-clock ports by up to 0.28 ns. The flow now extracts parasitics as the sign-off command does, and the views come in late and early pairs whose clock-to-output arcs carry the derates (runs/12_parasitics_and_views.rst). The testbench gained a test-mode run and a check of a write held through a register reset, which catch three of 1.0's six surviving mutants (runs/13_mutant_survivors.rst). The design is unchanged.

The RTL was frozen at commit `9e7e1ac`. It has changed once since, at commit `7a72bbb`, for a reason from the sign-off `rtl` report of run 12: the rotator's product registers moved from unpacked arrays into one generate scope per product, so that every register has the same plain name in the RTL and the netlist. The arithmetic is unchanged, and the testbench, coverage, mutants and the equivalence proof gave the same results (runs/10_signoff_pass.rst).

The planned size of about 36,000 cells is corrected to the measured 40,400 placed cells at three noise stages, as the specification states; two or four stages would miss the eight SRAMs.

Known weaknesses: the timing views can't hold the resets' bound of 6.5 ns from the pin to the reset synchronizers and carry a setup arc against the reset's clock instead, kinder by up to 15 ns in func and 47 ns in shift, so the integration notes give the block's own delay from each reset pin for the chip to bound. Three mutants survive, each reasoned from the RTL (runs/13_mutant_survivors.rst). A core reset alone applied while the clock is stopped in test mode, outside the interface's reset minimum, let the register side take a request on a stale view of the core in simulation. None of the others was seen failing: a lane reset while RUNNING could report UNDERFLOW instead of LOST if metastability lets the empty buffer through one cycle before the lost alignment; hold in test capture, for which the read-pointer delay cells are sized, is timed only by the flow; the SRAM timing and power figures rest on the macros' typical-only views; the hand-off views have been read only in an empty top (runs/12_parasitics_and_views.rst), not at a chip level.

## Building and testing

The sign-off command `signoff` (1.6d) is a tool that this project needs: it judges what the flow builds, and only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are listed in [tools/README.rst](tools/README.rst). The SRAM views come from sky130_sram_macros.

| command | what it does |
|---|---|
| `make test` | CI, about 5 minutes: the sign-off command's lock, design, bench, mutant and coverage checks, beside the flow through placement, the floorplan check, the equivalence proof of the placed netlist against the RTL and the early sign-off run on the placed DEF |
| `make final handoff` | synthesis to GDS with the ECO stage, and the hand-off package in `build/iqi/handoff` (GDS, LEF, late and early Liberty per mode and corner, SPEF per corner, netlist, SDC per mode, slow-corner clock reports of both modes), about 5 minutes |
| `make handoff-read` | the hand-off views read in an empty top beside flat timing with the sign-off parasitics (`READ_PARASITICS`, by default those of the last `make signoff`), table in `build/iqi/handoff/reading/table.txt`, under a minute |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks (about 30 minutes, most of it DRC) |
| `make bench`, `make mutants`, `make coverage` | the testbench checks alone |
| `make check-floorplan`, `check-gray`, `check-clock-tree`, `check-scan`, `check-reset-x` | the project's own checks |

`build/` is the only output folder. Every stage redoes when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with units, pipelines, link control, crossings, memories, floorplan, clocking and scan.
- [doc/interface.rst](doc/interface.rst): ports, lane format, register map, bit-exact arithmetic, resets and every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the runs that cover them.
- [doc/integration.rst](doc/integration.rst): hand-off views and notes for chip integration.
- [doc/release.rst](doc/release.rst): release 1.1, its commit, sign-off verdicts, changes from 1.0, own checks and hand-off contents.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and a record of each run that decided something.
- [signoff/pending](signoff/pending): every open item with its figure and reason (empty in release 1.1).
