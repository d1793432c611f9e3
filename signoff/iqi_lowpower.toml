include = "signoff/iqi_lowpower.limits.toml"
design = "build/low_power/mend/design.json"
name = "iqi-lowpower"

[files]
synth = "build/low_power/mend/synth/iqi.v"
def = "build/low_power/mend/final/iqi.def"
gds = "build/low_power/mend/final/iqi.gds"

[frozen]
start = "build/eco/id_revision/final/iqi.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.0 is a new layout of release 1.4's function at lower power that must drop into release 1.4's slot of the chip floorplan, so its ports, pin shapes and places, pin order and outline are release 1.4's; every cell, route and layer may change"

[[mode]]
name = "func"
sdc = ["constraints/iqi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqi_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/iqi/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/iqi/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "The SRAM views limit address and mask slew to 0.04 ns, which no kit cell can drive, so these pins are held to the slew limit of the SDC."

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.u_buffer.write_pointer*", "u_lane*.u_buffer.read_pointer*"]
reason = "Gray write and read pointers of the elastic buffers, one bit changing per source cycle"

[[crossing]]
scheme = "synchroniser"
from = ["u_deskew.run_level*", "u_lane*.ack_level*", "u_lane*.aligned_level*", "u_lane*.overflow_level*"]
reason = "link control levels between the deskew unit and the lane receivers"

[[crossing]]
scheme = "qualified"
from = ["u_lane*.u_buffer.storage*"]
reason = "buffer words, read into the deskew register only after the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_port.request*", "u_registers.u_port.reg_ready*", "u_registers.core_ready*", "u_registers.core_busy*", "u_registers.core_ack*"]
reason = "four-phase handshake levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_port.held_*", "u_registers.read_data*"]
reason = "transfer held in flip-flops while the handshake levels settle, sampled only after the other side has seen them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lane_rst_n*", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "lane_rst_n*", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the resets reach every flop directly and the tester changes them only while the clock is stopped"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"


[[fault]]
name = "released_status_logic"
patch = "mend/faults/released_status.patch"
build = "make low-mend-source"
command = "make low-proof-trace"
says = "DONE (FAIL"

[[fault]]
name = "spare_cluster_removed"
build = "python3 tests/cases/spares/damage.py build/low_power/mend/final/iqi.def remove-cluster"
command = "make check-spares FLOW_BUILD=build/low_power/mend CHECK_DEF=build/low_power/mend/final/iqi.def"
needs = ["build/low_power/mend/final/iqi.def"]
says = "spares: fail"

[[fault]]
name = "spare_input_floating"
build = "python3 tests/cases/spares/damage.py build/low_power/mend/final/iqi.def float-input"
command = "make check-spares FLOW_BUILD=build/low_power/mend CHECK_DEF=build/low_power/mend/final/iqi.def"
needs = ["build/low_power/mend/final/iqi.def"]
says = "spares: fail"

[[fault]]
name = "spare_connected_unlisted"
build = "python3 tests/cases/spares/damage.py build/low_power/mend/final/iqi.def connect-unlisted"
command = "make check-spares FLOW_BUILD=build/low_power/mend CHECK_DEF=build/low_power/mend/final/iqi.def"
needs = ["build/low_power/mend/final/iqi.def"]
says = "spares: fail"
