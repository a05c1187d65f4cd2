source flow/settings.tcl
source flow/scenes.tcl
source flow/checks.tcl
read_db $build_dir/eco.odb

# antenna margin
# Sign-off's antenna check failed a net at exactly the rule's ratio (400.00 on met4), which the router's check
# passes, so nets within 10% of a ratio get a diode here and are routed again.
set detail_options [list -bottom_routing_layer met1 -top_routing_layer met5 -output_drc $build_dir/final_eco_drc.rpt]
set antenna_margin 10
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin $antenna_margin
detailed_route {*}$detail_options
puts "finish: [check_antennas] antenna violations after the margin repair"

# wiring faults rerouted
# The detailed router can leave a net with a loop through a pin shape, which is no DRC marker but a wiring fault:
# such a net loses its wiring and is routed again alone, which takes seconds. This comes before the constraints are
# read, since with them read the router laid the same loop again.
set block [ord::get_db_block]
set fault_nets [hook_wiring_fault_nets]
foreach name $fault_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
}
if {[llength $fault_nets]} {
    detailed_route {*}$detail_options
}
puts "finish: [llength $fault_nets] nets with wiring faults routed again ([join $fault_nets { }])"

set ::clock_tree_built 1
read_mode func $func_sdc
set_mode func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_mode shift $shift_sdc
set_propagated_clock [all_clocks]
read_mode capture $capture_sdc
set_propagated_clock [all_clocks]
set_mode func
source $platform_dir/setRC.tcl

# level straps to both core edges
# the grid generator ends the VPWR strap that it adds along channel A at the last upright strap, so a level strap that
# stops short is lengthened here, pin shape included, and the chip grid can join it at both ends like the others
set block [ord::get_db_block]
set level [lindex $strap_layers 1]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {round([lindex $core_area 0] * $dbu)}]
set core_right [expr {round([lindex $core_area 2] * $dbu)}]
foreach net [list [$block findNet VPWR] [$block findNet VGND]] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $level} {
                continue
            }
            if {[$shape xMin] == $core_left && [$shape xMax] == $core_right} {
                continue
            }
            set layer [$shape getTechLayer]
            set bottom [$shape yMin]
            set top [$shape yMax]
            odb::dbSBox_create $swire $layer $core_left $bottom $core_right $top STRIPE
            odb::dbSBox_destroy $shape
            foreach bpin [[$block findBTerm [$net getName]] getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[$box getTechLayer] eq $layer && [$box yMin] == $bottom && [$box yMax] == $top} {
                        odb::dbBox_destroy $box
                        odb::dbBox_create $bpin $layer $core_left $bottom $core_right $top
                    }
                }
            }
            puts "finish: [$net getName] strap at y = [expr {($bottom + $top) / 2.0 / $dbu}] um lengthened to the core edges"
        }
    }
}

# fill without decap cells, whose metal could come too close to the routed wires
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
set summary [routed_checks finish $build_dir]
report_wire_length -summary -detailed_route
extracted_timing finish $build_dir $summary

# reports
report_design_area
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 3 -format end
    report_checks -path_delay min -scenes [$scene name] -group_path_count 3 -format end
}
