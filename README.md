# Carvel-IQI

Carvel-IQI is the IQ impairment and phase-noise injector of a vector signal generator's baseband ASIC. It receives baseband samples over four 8b/10b lanes, deskews them, applies a programmable 2x2 gain and phase matrix and a DC offset, and rotates every sample by a frequency offset plus phase noise shaped by a cascade of three FIR, IIR and CIC stages. It delivers two complex 16-bit samples per core cycle (153.6 MS/s at 76.8 MHz) and passes the 144-bit capture bus through two registers. The block `iqi` is hardened flat on sky130hd (sky130A) with eight SRAM macros.

![Routed layout](doc/layout.png)

Routed layout of run 12 in runs/runs.rst (commit `e5697a8`): the SRAM columns (tables, capture channel, stages 2, 1, 0), the lane tiles at the west edge and the datapath in the south band. The picture is made by `make layout-picture` from the routed design.

## Targets and results

Every figure comes from run 12 in runs/runs.rst (commit `e5697a8`, `make signoff` from a clean build): the sign-off run and the project's own checks on its layout. Timing figures that pass through an SRAM rest on the macros' typical-only Liberty view and are estimates.

| figure | target | measured | status | run (commit) and check |
|---|---|---|---|---|
| setup slack, func and shift, ss, tt and ff, 5% OCV | at least 0 | +2.01 ns (func, ss_100C_1v60) | met | run 12 (`e5697a8`), sign-off |
| hold slack, func and shift, every corner | at least 0 | +0.102 ns (ff_n40C_1v95) | met | run 12 (`e5697a8`), sign-off |
| core_clk insertion delay and skew at ss | 3.5 ns, 0.6 ns | 3.19 ns, 0.33 ns | met | run 12 (`e5697a8`), `check-clock-tree` |
| lane clock insertion delay and skew at ss | 3.0 ns, 0.5 ns | 1.40 to 1.81 ns, at most 0.12 ns | met | run 12 (`e5697a8`), `check-clock-tree` |
| Gray buses: bit delay to the first synchronizer flop, bit skew | 6.5 ns, 1.0 ns | 2.20 ns, 0.84 ns (read pointers, ss) | met | run 12 (`e5697a8`), `check-gray` |
| samples per cycle, sustained | at least 2.0 | 2.0 | met | run 12 (`e5697a8`), sign-off bench check, testbench `workload` |
| elastic-buffer read to output | at most 12 (specified 9) | 9 in every run | met | run 12 (`e5697a8`), sign-off bench check, testbench |
| restart latency spread over link restarts | 0 over at least 20 | 0 over 27 | met | run 12 (`e5697a8`), sign-off bench check, testbench `restart` |
| static IR drop per rail, 5 mW per SRAM | at most 3% | 0.045% (0.82 mV), fed over the met5 pins | met | run 12 (`e5697a8`), sign-off |
| power, sustained workload at 13.02 ns | none | 127.6 mW, of which 60.1 mW in the SRAMs (estimate) | recorded | run 12 (`e5697a8`), sign-off |
| utilization at sizing (cells, taps, macros over the core) | 45% | 45.0% (47.6% routed) | met | run 12 (`e5697a8`), `check-floorplan` |
| outline east-west to north-south | 1.25 | 1.2500 (2,431 x 1,945 um core) | met | run 12 (`e5697a8`), `check-floorplan` |
| cells | about 36,000 | 36,748 synthesized, 40,439 placed and repaired, 45,558 routed | 12% over at placement | run 12 (`e5697a8`), sign-off, cell count of the placed and routed databases |
| DRC, LVS, antennas, router violations | none | none | met | run 12 (`e5697a8`), sign-off |
| lines, branches covered | 90% | 99.4%, 97.2% | met | run 12 (`e5697a8`), sign-off |
| mutants caught | 85% of 30, 70% of 20 | 90%, 85% | met | run 12 (`e5697a8`), sign-off |
| scan shift through eight chains | every bit | 8 chains of 886 to 887 flops, no mismatch | met | run 12 (`e5697a8`), `check-scan` |
| control outputs known after reset (four-state) | no X | none, RTL and routed netlist | met | run 12 (`e5697a8`), `check-reset-x` |
| RTL comparison of the final netlist | pass | 32 registers open, see Status | open | run 12 (`e5697a8`), sign-off |

## Status

The design is **not signed off**. The last whole sign-off run (run 12 in runs/runs.rst, commit `e5697a8`, `make signoff` from a clean build) gave SIGNOFF OPEN: 29 checks passed, including DRC, LVS, timing in both modes at three corners and the record check, and one check is open:

- `rtl`: 32 bits of the rotator's sum register differ from the RTL only for product values that no input produces, because synthesis narrowed the sums to the reachable range. Listing them as moved registers does not help, since the check's random runs never start the link. The project's equivalence run proves the placed netlist equal to the RTL at every output, and the testbench passes on the synthesized and routed netlists. The item stands in [signoff/pending](signoff/pending).

The placed and repaired design has 40,439 cells, 12% above the planned 36,000; the plan's rule still picks three noise stages, since two or four stages miss the eight SRAMs by 25% (runs/01), and the design is neither padded nor cut to a count. Every project check passed on the same layout: floorplan, Gray buses, clock trees, scan shift and four-state reset. The locked limits set the planned size to 72,000 cells, twice the specification's 36,000 for one copy; this is listed in signoff/pending as well.

The RTL is frozen at commit `9e7e1ac` (its last change was `3a7c340`); runs 10 and 12 are built from it. From here on an RTL change needs a reason from a report, a review or a failing test.

Known weaknesses, none of them seen failing: a lane reset while RUNNING could report UNDERFLOW instead of LOST if metastability lets the empty buffer through one cycle before the lost alignment; the testbench never runs the block in test mode, which only the scan-shift and equivalence checks cover; the SRAM timing and power figures rest on the macros' typical-only views; the hand-off LEF and Liberty views have not been tried at a chip level.

## Building and testing

The sign-off command `signoff` (1.6d) is a tool that this project needs: it judges what the flow builds, and only its verdict SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step each one runs are listed in [tools/README.rst](tools/README.rst). The SRAM views come from sky130_sram_macros.

| command | what it does |
|---|---|
| `make test` | CI, about 5 minutes: the sign-off command's lock, design, bench, mutant and coverage checks, beside the flow through placement, the floorplan check, the equivalence proof of the placed netlist against the RTL and the early sign-off run on the placed DEF |
| `make final handoff` | synthesis to GDS with the ECO stage, and the hand-off views in `build/iqi/handoff` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode), about 3 minutes |
| `make signoff` | a clean rebuild to GDS, the whole sign-off run and the project's own checks (about 50 minutes, most of it DRC) |
| `make bench`, `make mutants`, `make coverage` | the testbench checks alone |
| `make check-floorplan`, `check-gray`, `check-clock-tree`, `check-scan`, `check-reset-x` | the project's own checks |

`build/` is the only output folder. Every stage redoes when the content of its inputs changes.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with units, pipelines, link control, crossings, memories, floorplan, clocking and scan.
- [doc/interface.rst](doc/interface.rst): ports, lane format, register map, bit-exact arithmetic, resets and every case where requests meet.
- [doc/design_review.rst](doc/design_review.rst): the review findings with their fixes and the runs that cover them.
- [doc/integration.rst](doc/integration.rst): hand-off views and notes for chip integration.
- [runs/runs.rst](runs/runs.rst): the table of layout runs and a record of each run that decided something.
- [signoff/pending](signoff/pending): every open item with its figure and reason.
