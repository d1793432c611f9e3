Hand-off views read as a chip would read them
=============================================

The abstract and the slow-corner timing view of the release's layout (run 17's, rebuilt by ``make handoff``) were read once in an empty top, as a chip team would, and compared with flat timing of the final layout. ``scripts/handoff_read.tcl`` holds both sessions. It is a record of what was run, not a check.

- Top (``READ_AS=top``, in the layout tool): the technology and cell LEFs, ``iqi.lef``, the kit's slow Liberty and ``iqi_ss_100C_1v60.lib``. A top module with the block's ports, written from the abstract's pins, holds one instance, which is placed at (100, 100) um in a floorplan 200 um larger than the block.
- Flat (``READ_AS=flat``, in OpenROAD): the final DEF with the kit's and SRAMs' views and the sign-off command's slow-corner parasitics of run 17.
- Both take the same constraints: the six clocks on their ports with the block's periods, ``test_mode`` and ``scan_en`` at 0, 2.0 ns of input or output delay on eleven ports, an input slew of 0.1 ns and 0.01 pF of load. The flat session adds the 5% derates, which the timing view already holds.

The abstract read as expected. The instance is 2,458.24 by 1,966.56 um, the die of the final DEF, with 535 signal pin bits in 35 ports. The placer put it on the grid with no message beyond a snap of the core's corner. The view warns that ``scan_out[7:0]`` has no timing group, since it is 0 in func.

With ideal clocks at the top, every port was off by the block's clock latency (``sample_data[0]`` setup 9.521 ns at the top against 6.892 ns flat), because the view models that latency as clock tree paths on its clock pins, which only propagated clocks count. With propagated clocks at the top:

==================  =========  ======  ===========  ============  ==========  ===========
port                clock      kind    setup, top   setup, flat   hold, top   hold, flat
==================  =========  ======  ===========  ============  ==========  ===========
lane_data0[0]       lane_clk0  input   9.696        9.741         2.674       2.620
lane_data3[15]      lane_clk3  input   9.518        9.576         2.695       2.623
lane_ctrl1[1]       lane_clk1  input   9.860        9.880         2.586       2.560
reg_wdata[0]        reg_clk    input   16.423       16.440        3.045       3.029
release_strobe      core_clk   input   11.839       11.967        0.577       0.430
capture_in[0]       core_clk   input   11.987       12.061        0.428       0.343
sample_data[0]      core_clk   output  7.100        6.892         5.843       5.680
sample_data[63]     core_clk   output  7.252        7.034         5.689       5.543
sample_valid        core_clk   output  7.377        7.143         5.579       5.456
reg_rdata[31]       reg_clk    output  15.022       14.874        4.949       4.807
capture_out[143]    core_clk   output  7.423        7.148         5.358       5.287
==================  =========  ======  ===========  ============  ==========  ===========

Slacks in ns at ss_100C_1v60. On the lane and register inputs the view is within 0.06 ns of flat timing, and on the safe side in setup. On the core-clock ports it is optimistic: by 0.21 to 0.28 ns in setup on the outputs, and by 0.09 to 0.15 ns in hold on ``release_strobe`` and ``capture_in``. The views are timed with the flow's own extraction of the layout, and that extraction reads the clock trees lighter than the sign-off command's, which is the likely cause: the same difference showed in the clock-tree check, where the flow's parasitics gave the core tree 0.12 ns less skew than the sign-off parasitics (runs/10). The integration notes ask the chip to keep that margin at the core-clock ports, or to time the block flat.

Release run
-----------

Run 18 is ``make signoff`` in a clean clone at commit 40e9d28, release 1.0, with an empty build folder: SIGNOFF PASS, 30 checks passing and four with nothing to judge, the record check within 2% on 22 figures, and every own check passing, in 29 minutes. Its final DEF is the same file as run 17's, and its slow-corner clock reports are the same files as those made on the layout read above (excerpt in ``runs/excerpts/run18_clocks.txt``). The release bars had been applied to run 17's build: ``signoff run signoff/iqi.toml --release`` passed, 30 checks, in 24 minutes (``runs/excerpts/run17_release.txt``).

A review of the change then found code that it had written a second time: the block that reads a corner's SPEF and stops on the reader's mismatch warnings stood in both the clock-tree and the Gray-bus checks, the flat reading above and the clock-tree check read the LEFs and the DEF by hand beside the existing ``read_layout``, and the read-pointer step carried its own copies of ``make_cell``, ``make_net`` and ``driver_of`` from the scan stitching. Commit 82021ef calls the shared procedures instead. On the release layout the final DEF stayed the same file, the clock-tree, Gray-bus and hand-off reading tables were the same, and both checks still stopped on run 12's parasitics (3132 and 3001 reader warnings). Run 19 is ``make signoff`` in a clean clone at 82021ef: SIGNOFF PASS, 30 checks, every own check passing, in 26 minutes, the same final DEF again, and ``signoff run --release`` on its build: SIGNOFF PASS, 30 checks, the report marked as a release. Release 1.0 is this commit.

Not done
--------

The views of tt and ff were not read at a top, no chip-level grid was joined to the met5 pins, and the GDS was not merged into a chip.
