kind = "block"
kit = "sky130hd"
cells = 72000

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[timing]
max_delay_ns = 6.5

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "lane_clk*"
modes = ["func"]
period_ns = 13.02
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "lane_data*"
modes = ["func"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = "lane_ctrl*"
modes = ["func"]
input_ns = [0.0, 5.2]

[[timing.port]]
name = "sample_*"
modes = ["func"]
output_ns = [0.0, 5.9]

[[timing.port]]
name = "reg_req"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_write"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_addr*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_wdata*"
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_ack"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "reg_rdata*"
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "capture_in*"
modes = ["func"]
input_ns = [0.0, 6.5]

[[timing.port]]
name = "capture_out*"
modes = ["func"]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 2.0

[[goal]]
figure = "bench_max_eb_to_output_cycles"
max = 12

[[goal]]
figure = "bench_max_restart_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_link_restarts"
min = 20

[[goal]]
figure = "die_area_um2"
min = 4740000
max = 4930000

[[goal]]
figure = "power_mw"
max = 105.0
