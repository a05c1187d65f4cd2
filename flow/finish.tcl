source flow/settings.tcl

# each mode at the slow and the fast corner; the SRAMs have a typical view only, read at both
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 ff_n40C_1v95}
lassign $corners slow_corner fast_corner
set shift_sdc constraints/shift.sdc
foreach corner $corners {
    read_liberty $library_dir/sky130_fd_sc_hd__$corner.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/route.odb

# at_mean_arrival in the constraints times the tree in the scenes of their mode, so these come first
proc read_mode {mode sdc} {
    set_mode $mode
    foreach corner $::corners {
        if {"${mode}_$corner" ni [lmap scene [sta::scenes] {$scene name}]} {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $::library_dir/sky130_fd_sc_hd__$corner.lib $::macro_libs]
        }
    }
    read_sdc -mode $mode $sdc
}

set ::clock_tree_built 1
read_mode func $func_sdc
set_mode func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_mode shift $shift_sdc
set_propagated_clock [all_clocks]
set_mode func
source $platform_dir/setRC.tcl

set block [ord::get_db_block]

# fill, without decap cells, whose metal could come too close to the routed wires
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
filler_placement $fill_cells
global_connect

# every supply pin on its net
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    error "finish: $loose supply pins left unconnected"
}

check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def

# checks
set antennas [check_antennas -report_file $build_dir/final_antennas.rpt]
drt::check_drc -output_file $build_dir/final_drc.rpt
set handle [open $build_dir/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set opens [hook_wiring_faults]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        puts "finish: net [$net getName] has no wire"
    }
}
report_wire_length -summary -detailed_route
puts "finish: $antennas antenna violations, $markers router DRC violations, $opens wiring faults, $unrouted unrouted nets"
set summary [list "antenna_violations $antennas" "router_drc_violations $markers" "wiring_faults $opens" "unrouted_nets $unrouted"]

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    puts [format "finish: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" \
        [$scene name] [expr {min($setup, 0)}] $setup_total [expr {min($hold, 0)}] $hold_total]
    lappend summary [format "slack %s setup %.4f hold %.4f" [$scene name] $setup $hold]
}
set handle [open $build_dir/final_summary.txt w]
puts $handle [join $summary \n]
close $handle
report_design_area
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 3 -format end
    report_checks -path_delay min -scenes [$scene name] -group_path_count 3 -format end
}
