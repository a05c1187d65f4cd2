kind = "block"
kit = "sky130hd"
cells = 164000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 6.0

# setup uncertainty is 3% of each period, hold 50 ps
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.3
uncertainty_ns = [0.05, 0.279]

# lane clocks at their +50 ppm edge
[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
modes = ["func"]
period_ns = 130.2
uncertainty_ns = [0.05, 3.906]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 16.276
uncertainty_ns = [0.05, 0.489]

# scan shift and scan capture, with scan_clk at every root
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# lane data, after its own lane clock
[[timing.port]]
name = ["lane*_data*", "lane*_ctl"]
modes = ["func"]
input_ns = [0.0, 52.0]

[[timing.port]]
name = ["gap_*"]
modes = ["func"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = ["report_*"]
modes = ["func"]
input_ns = [0.0, 5.1]
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["func"]
input_ns = [0.0, 8.1]
output_ns = [0.0, 8.1]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0

# search of 32 cells on both chains within the shortest 8-slot gap spacing, after the capture
[[goal]]
figure = "bench_search_cycles"
max = 494592

# outline at RTL freeze: a 2987.24 x 1841.44 um die from 55% starting utilization at 1.62:1
[[goal]]
figure = "die_area_um2"
max = 5501000
