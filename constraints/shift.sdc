source /opt/signoff/sdc.tcl

# clock, at every root through the clock muxes
create_clock -name scan_clk -period 40.000 [get_ports scan_clk]
set_clock_uncertainty -setup 1.200 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

# every clock mux selects scan_clk, and the reset synchronizers pass their ports straight through
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# electrical environment
set_load 0.010 [all_outputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_max_transition 1.0 [current_design]

# scan_en is a tester input with the tester's budget, timed in shift and in capture. The tester lowers it after the
# last shift edge and raises it after the capture edge, so each mode has one setup and one hold check on it at the
# scan enable of every scan flop and the test enable of every clock gate: the fall holds past the last shift edge and
# settles before the capture edge, and the rise holds past the capture edge and settles before the next shift edge.
# It takes no case analysis, which removes no other check, since neither the flops' nor the gates' checks depend on
# its value.

# tester budgets, alike for scan and functional ports
set tester [at_mean_arrival scan_clk]
set inputs [get_ports {core_rst_n lane*_rst_n lane*_data* lane*_ctl gap_* report_ready hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready scan_en scan_in*}]
set_input_delay {*}$tester -max 10.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 0.0 [all_outputs]
