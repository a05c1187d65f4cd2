source flow/settings.tcl
source flow/scenes.tcl
read_db $build_dir/cts.odb

set ::clock_tree_built 1
read_mode func $func_sdc
set_mode func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use
# tie cells and and2_0 keep a site free on both sides, since beside some cells they break npc.2
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

set top_layer met5
set_routing_layers -signal met1-$top_layer -clock $clock_layers

# nets into SRAM inputs keep off met5, since one via4 breaks the antenna ratio of a pin with the 0.06 um2 of gate that
# the run-time LEF gives it. A route that comes down over the macro leaves no row beside the pin for a diode
set block [ord::get_db_block]
set sram_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set sram_nets [[$iterm getNet] getName] 1
        }
    }
}
hook_keep_layers met1-met4 [get_nets [dict keys $sram_nets]]
puts "route: [dict size $sram_nets] nets into SRAM inputs kept to met1-met4"

# global route
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route {*}$route_options -guide_file $build_dir/route.guide -congestion_report_file $build_dir/route_congestion.rpt
estimate_parasitics -global_routing
report_slack "global route"

# repair on global routes, setup in the functional mode alone and then hold in every mode
# slew, load and setup keep margins, since global-route estimates read a little fast against the sign-off extraction
set slew_margin 20
set cap_margin 20
set setup_margin 0.1
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
read_mode shift $shift_sdc
set_propagated_clock [all_clocks]
read_mode capture $capture_sdc
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -global_routing
set hold_margin 0.1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
write_global_route_segments $build_dir/route_segments.txt
estimate_parasitics -global_routing
report_slack "global route repaired"

# antenna repair
unset_dont_touch [get_nets {reset_tree_* test_clock_*}]
set antenna_margin 30
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement -verbose
puts "route: [check_antennas] antenna violations on global routes"

# detailed route and antenna rounds
set antenna_rounds 4
set detail_options [list -bottom_routing_layer met1 -top_routing_layer $top_layer -output_drc $build_dir/route_drc.rpt]
detailed_route {*}$detail_options
for {set round 1} {[set antennas [check_antennas]] > 0 && $round <= $antenna_rounds} {incr round} {
    puts "route: $antennas antenna violations, repair round $round"
    repair_antennas $diode_cell -ratio_margin $antenna_margin
    detailed_route {*}$detail_options
}
puts "route: [check_antennas -report_file $build_dir/route_antennas.rpt] antenna violations"

write_db $build_dir/route.odb
