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
# The project's model of the macro. Its output turns unknown at the rising
# edge instead of 1 ns later, which spares a timed wake-up per port and cycle,
# and its read data equal the kit model's (make sram_model_check).
model = ["tb/sram_model.v"]
# Run-time copy of the kit's LEF with an antenna gate area on every input pin,
# written by scripts/sram_views.py, so that the antenna check sees the macro's inputs.
lef = "build/srch/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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
reason = "Held request fields and read data, stable from before the level that qualifies them until after its acknowledge. The read data are loaded only under the synchronized level. The core's copies of the held fields follow them while no access is decided, and the access is decided on the synchronized level, at least two core edges after the fields last changed, with the copies taken at that edge."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "Asserted asynchronously and released through a two-stage reset synchronizer in each domain that it clears. reg_rst_n also clears the core's request synchronizer, through a reset synchronizer on core_clk."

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

# POWER
# The block's supply pins are its met5 straps, and a chip feeds them where they
# cross the block's edge. Both ends of every strap are therefore the sources,
# not the whole strap. The list is written by scripts/power_sources.py from the
# final DEF.
[power]
sources.VPWR = [
  ["met5", 11.12, 38.08],
  ["met5", 3953.62, 38.08],
  ["met5", 11.12, 65.28],
  ["met5", 3953.62, 65.28],
  ["met5", 11.12, 92.48],
  ["met5", 3953.62, 92.48],
  ["met5", 11.12, 119.68],
  ["met5", 3953.62, 119.68],
  ["met5", 11.12, 146.88],
  ["met5", 3953.62, 146.88],
  ["met5", 11.12, 174.08],
  ["met5", 3953.62, 174.08],
  ["met5", 11.12, 201.28],
  ["met5", 3953.62, 201.28],
  ["met5", 11.12, 228.48],
  ["met5", 3953.62, 228.48],
  ["met5", 11.12, 255.68],
  ["met5", 3953.62, 255.68],
  ["met5", 11.12, 282.88],
  ["met5", 3953.62, 282.88],
  ["met5", 11.12, 310.08],
  ["met5", 3953.62, 310.08],
  ["met5", 11.12, 337.28],
  ["met5", 3953.62, 337.28],
  ["met5", 11.12, 364.48],
  ["met5", 3953.62, 364.48],
  ["met5", 11.12, 391.68],
  ["met5", 3953.62, 391.68],
  ["met5", 11.12, 418.88],
  ["met5", 3953.62, 418.88],
  ["met5", 11.12, 446.08],
  ["met5", 3953.62, 446.08],
  ["met5", 11.12, 473.28],
  ["met5", 3953.62, 473.28],
  ["met5", 11.12, 500.48],
  ["met5", 3953.62, 500.48],
  ["met5", 11.12, 527.68],
  ["met5", 3953.62, 527.68],
  ["met5", 11.12, 554.88],
  ["met5", 3953.62, 554.88],
  ["met5", 11.12, 582.08],
  ["met5", 3953.62, 582.08],
  ["met5", 11.12, 609.28],
  ["met5", 3953.62, 609.28],
  ["met5", 11.12, 636.48],
  ["met5", 3953.62, 636.48],
  ["met5", 11.12, 663.68],
  ["met5", 3953.62, 663.68],
  ["met5", 11.12, 690.88],
  ["met5", 3953.62, 690.88],
  ["met5", 11.12, 718.08],
  ["met5", 3953.62, 718.08],
  ["met5", 11.12, 745.28],
  ["met5", 3953.62, 745.28],
  ["met5", 11.12, 772.48],
  ["met5", 3953.62, 772.48],
  ["met5", 11.12, 799.68],
  ["met5", 3953.62, 799.68],
  ["met5", 11.12, 826.88],
  ["met5", 3953.62, 826.88],
  ["met5", 11.12, 854.08],
  ["met5", 3953.62, 854.08],
  ["met5", 11.12, 881.28],
  ["met5", 3953.62, 881.28],
  ["met5", 11.12, 908.48],
  ["met5", 3953.62, 908.48],
  ["met5", 11.12, 935.68],
  ["met5", 3953.62, 935.68],
  ["met5", 11.12, 962.88],
  ["met5", 3953.62, 962.88],
  ["met5", 11.12, 990.08],
  ["met5", 3953.62, 990.08],
  ["met5", 11.12, 1017.28],
  ["met5", 3953.62, 1017.28],
  ["met5", 11.12, 1044.48],
  ["met5", 3953.62, 1044.48],
  ["met5", 11.12, 1071.68],
  ["met5", 3953.62, 1071.68],
  ["met5", 11.12, 1098.88],
  ["met5", 3953.62, 1098.88],
  ["met5", 11.12, 1126.08],
  ["met5", 3953.62, 1126.08],
  ["met5", 11.12, 1153.28],
  ["met5", 3953.62, 1153.28],
  ["met5", 11.12, 1180.48],
  ["met5", 3953.62, 1180.48],
  ["met5", 11.12, 1207.68],
  ["met5", 3953.62, 1207.68],
  ["met5", 11.12, 1234.88],
  ["met5", 3953.62, 1234.88],
  ["met5", 11.12, 1262.08],
  ["met5", 3953.62, 1262.08],
  ["met5", 11.12, 1289.28],
  ["met5", 3953.62, 1289.28],
  ["met5", 11.12, 1316.48],
  ["met5", 3953.62, 1316.48],
]
sources.VGND = [
  ["met5", 11.12, 24.48],
  ["met5", 3953.62, 24.48],
  ["met5", 11.12, 51.68],
  ["met5", 3953.62, 51.68],
  ["met5", 11.12, 78.88],
  ["met5", 3953.62, 78.88],
  ["met5", 11.12, 106.08],
  ["met5", 3953.62, 106.08],
  ["met5", 11.12, 133.28],
  ["met5", 3953.62, 133.28],
  ["met5", 11.12, 160.48],
  ["met5", 3953.62, 160.48],
  ["met5", 11.12, 187.68],
  ["met5", 3953.62, 187.68],
  ["met5", 11.12, 214.88],
  ["met5", 3953.62, 214.88],
  ["met5", 11.12, 242.08],
  ["met5", 3953.62, 242.08],
  ["met5", 11.12, 269.28],
  ["met5", 3953.62, 269.28],
  ["met5", 11.12, 296.48],
  ["met5", 3953.62, 296.48],
  ["met5", 11.12, 323.68],
  ["met5", 3953.62, 323.68],
  ["met5", 11.12, 350.88],
  ["met5", 3953.62, 350.88],
  ["met5", 11.12, 378.08],
  ["met5", 3953.62, 378.08],
  ["met5", 11.12, 405.28],
  ["met5", 3953.62, 405.28],
  ["met5", 11.12, 432.48],
  ["met5", 3953.62, 432.48],
  ["met5", 11.12, 459.68],
  ["met5", 3953.62, 459.68],
  ["met5", 11.12, 486.88],
  ["met5", 3953.62, 486.88],
  ["met5", 11.12, 514.08],
  ["met5", 3953.62, 514.08],
  ["met5", 11.12, 541.28],
  ["met5", 3953.62, 541.28],
  ["met5", 11.12, 568.48],
  ["met5", 3953.62, 568.48],
  ["met5", 11.12, 595.68],
  ["met5", 3953.62, 595.68],
  ["met5", 11.12, 622.88],
  ["met5", 3953.62, 622.88],
  ["met5", 11.12, 650.08],
  ["met5", 3953.62, 650.08],
  ["met5", 11.12, 677.28],
  ["met5", 3953.62, 677.28],
  ["met5", 11.12, 704.48],
  ["met5", 3953.62, 704.48],
  ["met5", 11.12, 731.68],
  ["met5", 3953.62, 731.68],
  ["met5", 11.12, 758.88],
  ["met5", 3953.62, 758.88],
  ["met5", 11.12, 786.08],
  ["met5", 3953.62, 786.08],
  ["met5", 11.12, 813.28],
  ["met5", 3953.62, 813.28],
  ["met5", 11.12, 840.48],
  ["met5", 3953.62, 840.48],
  ["met5", 11.12, 867.68],
  ["met5", 3953.62, 867.68],
  ["met5", 11.12, 894.88],
  ["met5", 3953.62, 894.88],
  ["met5", 11.12, 922.08],
  ["met5", 3953.62, 922.08],
  ["met5", 11.12, 949.28],
  ["met5", 3953.62, 949.28],
  ["met5", 11.12, 976.48],
  ["met5", 3953.62, 976.48],
  ["met5", 11.12, 1003.68],
  ["met5", 3953.62, 1003.68],
  ["met5", 11.12, 1030.88],
  ["met5", 3953.62, 1030.88],
  ["met5", 11.12, 1058.08],
  ["met5", 3953.62, 1058.08],
  ["met5", 11.12, 1085.28],
  ["met5", 3953.62, 1085.28],
  ["met5", 11.12, 1112.48],
  ["met5", 3953.62, 1112.48],
  ["met5", 11.12, 1139.68],
  ["met5", 3953.62, 1139.68],
  ["met5", 11.12, 1166.88],
  ["met5", 3953.62, 1166.88],
  ["met5", 11.12, 1194.08],
  ["met5", 3953.62, 1194.08],
  ["met5", 11.12, 1221.28],
  ["met5", 3953.62, 1221.28],
  ["met5", 11.12, 1248.48],
  ["met5", 3953.62, 1248.48],
  ["met5", 11.12, 1275.68],
  ["met5", 3953.62, 1275.68],
  ["met5", 11.12, 1302.88],
  ["met5", 3953.62, 1302.88],
]
