[tasks]
patched_prove patched recorded prove
patched_cover patched recorded cover
patched_bmc patched recorded bmc
released_prove released prove
released_bmc released bmc
mend_prove mend recorded prove
mend_cover mend recorded cover
mend_bmc mend recorded bmc
low_prove low prove
low_cover low cover
low_bmc low bmc

[options]
prove: mode prove
bmc: mode bmc
cover: mode cover
prove: depth 16
bmc: depth 56
cover: depth 60
multiclock on
timeout 1800

[engines]
smtbmc yices

[script]
recorded: read_slang -D RECORDED deskew.sv lane_receiver.sv elastic_buffer.sv reset_synchronizer.sv synchronizer.sv free_bits.sv lane_reset_check.sv --blackboxed-module free_bits --top lane_reset_check
low: read_slang -D RECORDED -D GATED_STORAGE deskew.sv lane_receiver.sv elastic_buffer.sv clock_gate.sv clock_gate_cell.sv reset_synchronizer.sv synchronizer.sv free_bits.sv lane_reset_check.sv --blackboxed-module free_bits --top lane_reset_check
released: read_slang deskew.sv lane_receiver.sv elastic_buffer.sv reset_synchronizer.sv synchronizer.sv free_bits.sv lane_reset_check.sv --blackboxed-module free_bits --top lane_reset_check
read_verilog -formal -sv free_bits.sv
prove: read_verilog -formal -sv lane_reset_proof.sv
bmc: read_verilog -formal -sv lane_reset_proof.sv
cover: read_verilog -formal -sv -DSLOW_LANE lane_reset_proof.sv
hierarchy -top lane_reset_proof
flatten
memory_map
prep -top lane_reset_proof

[files]
patched: build/eco/lane_reset_status/source/rtl/deskew.sv
patched: build/eco/lane_reset_status/source/rtl/lane_receiver.sv
patched: build/eco/lane_reset_status/source/rtl/elastic_buffer.sv
patched: build/eco/lane_reset_status/source/rtl/reset_synchronizer.sv
released: rtl/deskew.sv
released: rtl/lane_receiver.sv
released: rtl/elastic_buffer.sv
released: rtl/reset_synchronizer.sv
mend: build/mend/source/rtl/deskew.sv
mend: build/mend/source/rtl/lane_receiver.sv
mend: build/mend/source/rtl/elastic_buffer.sv
mend: build/mend/source/rtl/reset_synchronizer.sv
low: build/low_power/mend/source/rtl/deskew.sv
low: build/low_power/mend/source/rtl/lane_receiver.sv
low: build/low_power/mend/source/rtl/elastic_buffer.sv
low: build/low_power/mend/source/rtl/clock_gate.sv
low: build/low_power/mend/source/rtl/reset_synchronizer.sv
low: formal/clock_gate_cell.sv
formal/synchronizer.sv
formal/free_bits.sv
formal/lane_reset_check.sv
formal/lane_reset_proof.sv
