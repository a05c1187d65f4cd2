include = "signoff/srch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/srch/synth.v"
def = "build/srch/final.def"
gds = "build/srch/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# tester budgets in shift, against scan_clk, for every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# hresetn is released synchronously to hclk by the fabric, so it is timed as an AHB input
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 8.1]

# scan data pins in the functional mode, where they stay timed against their chain's clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/srch/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/srch/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The SRAMs' Liberty sets a 0.04 ns transition limit on their address and mask pins, which no cell of the library
# meets at any corner; these pins are held to the SDC's max transition instead.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no standard cell can drive; held to the SDC's limit"
