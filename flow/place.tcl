source flow/settings.tcl

read_liberty $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/pdn.odb

read_sdc $func_sdc
# scan enable is freed, so that repair buffers its net like any other
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# first placement for chain order
global_placement -density $place_density

# scan chains by location
proc root_of {net} {
    set start [$net getName]
    if {[info exists ::clock_roots($start)]} {
        return $::clock_roots($start)
    }
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            foreach bterm [$net getBTerms] {
                set root [$bterm getName]
            }
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *mux2* $master]} {
            set net [[$inst findITerm A0] getNet]
        } elseif {[string match *dlclkp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set ::clock_roots($start) $root
    return $root
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {root count} $scan_domains {
    set flops($root) {}
}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set root [root_of [[$inst findITerm CLK] getNet]]
    if {![info exists flops($root)]} {
        error "place: [$inst getName] is clocked from no scan domain ($root)"
    }
    lassign [$inst getLocation] x y
    lappend flops($root) [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# chain order within a stripe
proc order_band {entries north band} {
    set keyed {}
    foreach entry $entries {
        lassign $entry x y
        set row [expr {int(floor($y / $band))}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list [expr {$north ? $row : -$row}] $along $entry]
    }
    set keyed [lsort -real -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    lmap item $keyed {lindex $item 2}
}

set chain 0
set chains {}
foreach {root count} $scan_domains {
    set members [lsort -real -index 0 $flops($root)]
    set total [llength $members]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set stripe [lrange $members $first $last]
        set half [expr {[llength $stripe] / 2}]
        set order [concat [order_band [lrange $stripe 0 [expr {$half - 1}]] 1 $scan_band] \
            [order_band [lrange $stripe $half end] 0 $scan_band]]
        set order [lmap entry $order {lindex $entry 2}]

        # no chain ends on a synchronizer's first stage
        for {set end [expr {[llength $order] - 1}]} {$end > 0} {incr end -1} {
            if {![regexp $sync_first_stage [[lindex $order $end] getName]]} {
                break
            }
        }
        set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
        lappend chains $chain $root $order
        incr chain
    }
}

# stitching
foreach {chain root order} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {[set net [$in_port getNet]] eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $net
    }
    foreach inst $order {
        [$inst findITerm SCD] connect $net
        set output_pin [$inst findITerm Q]
        if {[set net [$output_pin getNet]] eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]__q]
            $output_pin connect $net
        }
    }

    # scan output from the chain end
    set tied [$out_port getNet]
    set buffered 0
    foreach iterm [$tied getITerms] {
        if {[$iterm isOutputSignal] && [regexp {buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            set input [[$iterm getInst] findITerm A]
            $input disconnect
            $input connect $net
            set buffered 1
        }
    }
    if {!$buffered} {
        $out_port disconnect
        $out_port connect $net
    }
    puts "place: chain $chain in $root, [llength $order] flip-flops, ends at [[lindex $order end] getName]"
}

# unused tie cells
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

# timed placement with the chains
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routing_target -density $place_density

# density limits go after global placement, since the legalizer would carry cells far out of them and
# check_placement takes the taps under them for faults
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}

# each tie cell keeps a site free on both sides, since one that abuts some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# port buffers
buffer_ports -inputs -outputs

# inputs under case analysis, which buffer_ports leaves out, get a buffer here where they still drive logic other than
# a clock mux, the root of a tree
set port_buffer sky130_fd_sc_hd__buf_4
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [set net [$bterm getNet]] eq "NULL"} {
        continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
        if {![regexp {__(buf|clkbuf)_[0-9]+$|__mux2_[0-9]+$} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {$bare} {
        set name [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $port_buffer -buffer_name ${name}_port_buffer \
            -net_name ${name}_port
        incr port_buffers
    }
}
puts "place: $port_buffers inputs buffered after buffer_ports"

# the scan_clk port buffer drives the test input of every clock mux and is upsized here. Repair left the smallest
# buffer, since scan_clk is no functional clock, and the core registers were clocked 0.02 ns past the insertion limit
set test_clock_buffer [[lindex [[[$block findBTerm scan_clk] getNet] getITerms] 0] getInst]
replace_cell [$test_clock_buffer getName] sky130_fd_sc_hd__clkbuf_8

# port buffers are fixed in the first row above their pins, since the placer let them drift up to 400 um along the
# edge, where their wires crowded the gcells
# the test ports stay free, since each drives the clock muxes or flops of every root and a buffer held at the pin
# left the clock mux selects over the slew limit
set free_ports {test_mode scan_en scan_clk}
set first_row ""
foreach row [$block getRows] {
    if {$first_row eq "" || [lindex [$row getOrigin] 1] < [lindex [$first_row getOrigin] 1]} {
        set first_row $row
    }
}
lassign [$first_row getOrigin] row_x row_y
set site_width [[$first_row getSite] getWidth]
set port_cells {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $free_ports || [set net [$bterm getNet]] eq "NULL" ||
        [llength [$net getITerms]] != 1} {
        continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]

    # clock muxes move with the trees
    if {[string match *mux2* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}]
    set x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
    $inst setOrient [$first_row getOrient]
    $inst setLocation $x $row_y
    lappend port_cells $inst
}
detailed_placement
foreach inst $port_cells {
    $inst setPlacementStatus FIRM
}
puts "place: [llength $port_cells] port buffers above their pins"

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# repair once more, since cells that legalization carried far leave slew and load faults behind
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# annealing
estimate_parasitics -placement
improve_placement {*}$improve_options
check_placement -verbose
global_connect

# reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout}

write_db $build_dir/placed.odb
write_def $build_dir/placed.def
