include = "signoff/srch.limits.toml"
design = "design.json"

[files]
synth = "build/srch/synth/srch.v"
def = "build/srch/final/srch.def"
gds = "build/srch/final/srch.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# PORTS
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.333]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.333]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "The SRAM Liberty, which is typical only, caps these pins at 0.04 ns, which no approved cell meets at ss. The flow repairs against a run-time copy without that cap, and the pins are held to the SDC's design-wide limit."

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request*", "u_registers.acknowledge*"]
reason = "Request and acknowledge levels of the four-phase register port, each through a two-flop synchronizer in the receiving domain."

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.held_*", "u_registers.read_data*"]
reason = "Held request fields and read data, stable from before the level that qualifies them until after its acknowledge, and loaded only under the synchronized level."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through the two-stage reset synchronizer of its own domain."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the pins drive every clear directly while the tester holds the clocks."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and the chains are stitched after global placement. The RTL has the scan ports, with scan_out tied low."
