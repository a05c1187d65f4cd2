[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# workload power at tt_025C_1v80 in func, with 4 mW for each SRAM: the specification's target for revision 1.1
[[goal]]
figure = "power_mw"
max = 185.0

# tester budgets in shift and capture, against scan_clk, for every port
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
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

# lane receivers: Gray-coded pointers and counts, and the overflow flag, on 2- and 3-stage synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.write_gray", "g_lane[*].u_lane_rx.read_gray", "g_lane[*].u_lane_rx.high_water_gray", "g_lane[*].u_lane_rx.reserved_gray", "g_lane[*].u_lane_rx.overflow_lane"]
reason = "elastic-buffer pointers, high-water mark and reserved-code count cross as Gray codes, one bit changing per step; the overflow flag is a level held until a lane reset"

# elastic-buffer words, read by the core only at entries that the synchronized write pointer has passed
[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.storage"]
to = ["g_lane[*].u_lane_rx.head_data", "g_lane[*].u_lane_rx.head_aln"]
reason = "FIFO words, stable from their write until the synchronized Gray write pointer lets the core read them"

# AHB bridge: toggle request and acknowledge on synchronizers, with held address, data and answer
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_port.req_toggle", "u_ahb_port.ack_toggle"]
reason = "toggle handshake of the AHB bridge; each toggle changes once per transfer and waits for the other side"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.held_addr", "u_ahb_port.held_wdata", "u_ahb_port.held_write"]
to = ["u_ahb_port.core_addr", "u_ahb_port.core_wdata", "u_ahb_port.core_write"]
reason = "request held in hclk from the request toggle until its acknowledge, and loaded in core_clk when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_port.core_rdata", "u_ahb_port.core_error"]
to = ["u_ahb_port.rdata_q", "u_ahb_port.resp_q", "u_ahb_port.ready_q", "u_ahb_port.bus_state"]
reason = "answer held in core_clk from the acknowledge toggle until the next request, and taken in hclk when the synchronized toggle changes"

# resets: each raw reset reaches only reset synchronizers, with asynchronous assertion in its own domain
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage", "g_lane[*].u_core_reset_to_lane.stage", "u_core_reset_to_hclk.stage"]
reason = "core reset, synchronized into core_clk, into each lane clock and into hclk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["lane*_rst_n"]
to = ["g_lane[*].u_lane_reset_sync.stage", "g_lane[*].u_lane_reset_to_core.stage"]
reason = "lane reset, synchronized into its lane clock and into core_clk"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ahb_running"]
to = ["u_ahb_reset_to_core.stage"]
reason = "AHB side out of reset (hresetn released and synchronized in hclk), synchronized into core_clk as the bridge's core-side clear"

# AHB inputs that the slave has no use for
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]"]
reason = "every access is a single word, so burst type and protection are ignored and SEQ is served as NONSEQ (htrans[0]); no writable register has a field in bits 30 to 27 of the write data"

# next states that synthesis changed without changing an output
[[retimed]]
registers = ["u_measure.u_divider.*", "u_measure.ecio*"]
reason = "synthesis rebuilds the next-state logic of the divider's data stages and of the Ec/Io result, which are read only behind their valid bits; the routed netlist is proved equal to the RTL at every output, with registers matched freely, by the equivalence check of make equivalence"

# The chip grid joins each met5 strap of the block at both ends, on the west and east edges of the core, so the
# supplies are fed there and not along the whole strap. Straps run every 60 um, VPWR from y = 40.88 um and VGND
# from y = 70.88 um, and one more VPWR strap runs along channel A at y = 1337.9 um (flow/pdn.tcl).
[power]
workload = "test=workload"
sources.VPWR = [
    ["met5", 11.0, 40.88], ["met5", 2976.0, 40.88], ["met5", 11.0, 100.88], ["met5", 2976.0, 100.88],
    ["met5", 11.0, 160.88], ["met5", 2976.0, 160.88], ["met5", 11.0, 220.88], ["met5", 2976.0, 220.88],
    ["met5", 11.0, 280.88], ["met5", 2976.0, 280.88], ["met5", 11.0, 340.88], ["met5", 2976.0, 340.88],
    ["met5", 11.0, 400.88], ["met5", 2976.0, 400.88], ["met5", 11.0, 460.88], ["met5", 2976.0, 460.88],
    ["met5", 11.0, 520.88], ["met5", 2976.0, 520.88], ["met5", 11.0, 580.88], ["met5", 2976.0, 580.88],
    ["met5", 11.0, 640.88], ["met5", 2976.0, 640.88], ["met5", 11.0, 700.88], ["met5", 2976.0, 700.88],
    ["met5", 11.0, 760.88], ["met5", 2976.0, 760.88], ["met5", 11.0, 820.88], ["met5", 2976.0, 820.88],
    ["met5", 11.0, 880.88], ["met5", 2976.0, 880.88], ["met5", 11.0, 940.88], ["met5", 2976.0, 940.88],
    ["met5", 11.0, 1000.88], ["met5", 2976.0, 1000.88], ["met5", 11.0, 1060.88], ["met5", 2976.0, 1060.88],
    ["met5", 11.0, 1120.88], ["met5", 2976.0, 1120.88], ["met5", 11.0, 1180.88], ["met5", 2976.0, 1180.88],
    ["met5", 11.0, 1240.88], ["met5", 2976.0, 1240.88], ["met5", 11.0, 1300.88], ["met5", 2976.0, 1300.88],
    ["met5", 11.0, 1337.9], ["met5", 2976.0, 1337.9],
    ["met5", 11.0, 1360.88], ["met5", 2976.0, 1360.88], ["met5", 11.0, 1420.88], ["met5", 2976.0, 1420.88],
    ["met5", 11.0, 1480.88], ["met5", 2976.0, 1480.88], ["met5", 11.0, 1540.88], ["met5", 2976.0, 1540.88],
    ["met5", 11.0, 1600.88], ["met5", 2976.0, 1600.88], ["met5", 11.0, 1660.88], ["met5", 2976.0, 1660.88],
    ["met5", 11.0, 1720.88], ["met5", 2976.0, 1720.88], ["met5", 11.0, 1780.88], ["met5", 2976.0, 1780.88],
]
sources.VGND = [
    ["met5", 11.0, 70.88], ["met5", 2976.0, 70.88], ["met5", 11.0, 130.88], ["met5", 2976.0, 130.88],
    ["met5", 11.0, 190.88], ["met5", 2976.0, 190.88], ["met5", 11.0, 250.88], ["met5", 2976.0, 250.88],
    ["met5", 11.0, 310.88], ["met5", 2976.0, 310.88], ["met5", 11.0, 370.88], ["met5", 2976.0, 370.88],
    ["met5", 11.0, 430.88], ["met5", 2976.0, 430.88], ["met5", 11.0, 490.88], ["met5", 2976.0, 490.88],
    ["met5", 11.0, 550.88], ["met5", 2976.0, 550.88], ["met5", 11.0, 610.88], ["met5", 2976.0, 610.88],
    ["met5", 11.0, 670.88], ["met5", 2976.0, 670.88], ["met5", 11.0, 730.88], ["met5", 2976.0, 730.88],
    ["met5", 11.0, 790.88], ["met5", 2976.0, 790.88], ["met5", 11.0, 850.88], ["met5", 2976.0, 850.88],
    ["met5", 11.0, 910.88], ["met5", 2976.0, 910.88], ["met5", 11.0, 970.88], ["met5", 2976.0, 970.88],
    ["met5", 11.0, 1030.88], ["met5", 2976.0, 1030.88], ["met5", 11.0, 1090.88], ["met5", 2976.0, 1090.88],
    ["met5", 11.0, 1150.88], ["met5", 2976.0, 1150.88], ["met5", 11.0, 1210.88], ["met5", 2976.0, 1210.88],
    ["met5", 11.0, 1270.88], ["met5", 2976.0, 1270.88], ["met5", 11.0, 1330.88], ["met5", 2976.0, 1330.88],
    ["met5", 11.0, 1390.88], ["met5", 2976.0, 1390.88], ["met5", 11.0, 1450.88], ["met5", 2976.0, 1450.88],
    ["met5", 11.0, 1510.88], ["met5", 2976.0, 1510.88], ["met5", 11.0, 1570.88], ["met5", 2976.0, 1570.88],
    ["met5", 11.0, 1630.88], ["met5", 2976.0, 1630.88], ["met5", 11.0, 1690.88], ["met5", 2976.0, 1690.88],
    ["met5", 11.0, 1750.88], ["met5", 2976.0, 1750.88], ["met5", 11.0, 1810.88], ["met5", 2976.0, 1810.88],
]
