source flow/settings.tcl

read_liberty $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/pdn.odb

read_sdc $func_sdc
# scan enable free for repair
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}

# density limit over the open west end of tier 3
# Two correlator clusters fill the pocket between the core's west edge, tier 3's first macro and the halo of tier 2.
# With the clock gates of revision 1.1 the pocket reached 85% of its rows after placement, and after the clock
# trees its routes overflowed around the halo of C3 and detoured by up to 0.7 pF.
lassign [lindex $tiers 2 1] - - - tier3_x tier3_y
lassign [lindex $tiers 1 1] - - - - tier2_y
lassign $macro_halo halo_x halo_y
set pocket [list [lindex $core_area 0] $tier3_y [expr {$tier3_x - $halo_x}] [expr {$tier2_y - $halo_y}]]
create_blockage -region $pocket -max_density $pocket_density
puts "place: density limit of $pocket_density% over {$pocket} um"

# density limit over the first rows along the south pins
# The port nets come up from the pins and turn along these rows, and the met4 straps' via stacks take tracks from
# them. Both global routes of revision 1.1 overflowed there by one track on each of many edges.
lassign $core_area core_x0 core_y0 core_x1 -
set south_rows [list $core_x0 $core_y0 $core_x1 [expr {$core_y0 + $south_rows_height}]]
create_blockage -region $south_rows -max_density $south_rows_density
puts "place: density limit of $south_rows_density% over {$south_rows} um"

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

# tie cells keep a free site on each side, since one abutting some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# port buffers
buffer_ports -inputs -outputs

# inputs that buffer_ports skips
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

# reset synchronizers beside their pins
# A raw reset reaches its synchronizers under the 6.0 ns crossing bound, which starts at the port's budget, so the
# cells that a reset port drives are fixed beside its port buffer like the buffer itself. Strung across the die, the
# core reset missed the bound, and annealing carried them back to their scan neighbours.
proc is_plain_buffer {inst} {
    expr {[regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] && [$inst getPlacementStatus] ni {FIRM LOCKED}}
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# loads of a net through plain buffers, and those buffers
proc buffered_loads {net} {
    set loads {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_plain_buffer $inst] && [set next [output_net $inst]] ne "NULL"} {
                lappend buffers $inst
                lappend pending $next
            } else {
                lappend loads $iterm
            }
        }
    }
    list $loads $buffers
}

# cells that a net reaches through buffers and inverters, with every stage of a synchronizer among them
proc reached_cells {net} {
    set cells {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [dict exists $cells [$inst getName]]} {
                continue
            }
            dict set cells [$inst getName] $inst
            if {[regexp {__(buf|bufbuf|clkbuf|inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]] &&
                [set next [output_net $inst]] ne "NULL"} {
                lappend pending $next
            }
        }
    }
    foreach name [dict keys $cells] {
        if {[regexp {^(.*)\.stage\[\d+\]} [string map {\\ {}} $name] -> synchronizer]} {
            foreach inst [$::block getInsts] {
                if {[string first "$synchronizer.stage\[" [string map {\\ {}} [$inst getName]]] == 0} {
                    dict set cells [$inst getName] $inst
                }
            }
        }
    }
    dict values $cells
}

set row_height [[$first_row getSite] getHeight]
foreach port {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n} {
    set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
    lassign [$buffer getLocation] x y
    set cells [reached_cells [output_net $buffer]]
    foreach inst $cells {
        $inst setLocation $x [expr {$y + 2 * $row_height}]
        lappend port_cells $inst
    }
    puts "place: [llength $cells] cells beside the $port pin"
}

detailed_placement
foreach inst $port_cells {
    $inst setPlacementStatus FIRM
}
puts "place: [llength $port_cells] port buffers and reset synchronizers fixed beside their pins"

# reset trees
# Each reset net that reaches many asynchronous clear and preset pins is rebuilt as a buffer tree from its driver,
# by splitting its sinks into quadrants down to 32 sinks within 250 um, with a repeater every 400 um of a branch.
# The buffers that synthesis strung along it go first, since repair on top of them left the core reset about 25
# buffers deep.
set reset_leaf_buffer sky130_fd_sc_hd__buf_8
set reset_node_buffer sky130_fd_sc_hd__buf_16
set reset_leaf_size 32
set reset_leaf_span 250
set reset_trunk_step 400
set dbu [$block getDbUnitsPerMicron]
set reset_least_sinks 16

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc halves {points axis} {
    set sorted [lsort -real -index $axis $points]
    set middle [expr {[llength $sorted] / 2}]
    list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]
}

# repeaters from x y towards the point, one every trunk step, returned as the point to drive
proc reset_link {point x y name} {
    lassign $point - point_x point_y
    set steps [expr {int(ceil((abs($point_x - $x) + abs($point_y - $y)) / ($::reset_trunk_step * $::dbu)))}]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        set repeater_x [expr {$x + ($point_x - $x) * $step / double($steps)}]
        set repeater_y [expr {$y + ($point_y - $y) * $step / double($steps)}]
        set point [reset_node [list [list [lindex $point 0] $repeater_x $repeater_y]] ${name}_link_$step]
        [[lindex $point 0] getInst] swapMaster [[ord::get_db] findMaster $::reset_node_buffer]
    }
    return $point
}

# a buffer driving the points, each {iterm x y}, returned as a point of its own
proc reset_node {points name} {
    global block reset_leaf_size
    set master [[ord::get_db] findMaster $::reset_leaf_buffer]
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] -
        [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    if {[llength $points] > $reset_leaf_size || ([llength $points] > 1 && $span > $::reset_leaf_span)} {
        set master [[ord::get_db] findMaster $::reset_node_buffer]
        set children {}
        set index 0
        foreach half [halves $points 1] {
            foreach quarter [halves $half 2] {
                if {[llength $quarter]} {
                    lappend children [reset_node $quarter ${name}_$index]
                }
                incr index
            }
        }
        lassign [centroid $children] x y
        set points {}
        foreach child $children {
            lappend points [reset_link $child $x $y [[[lindex $child 0] getInst] getName]]
        }
    }
    lassign [centroid $points] x y
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType SIGNAL
    foreach point $points {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    list [$buffer findITerm A] $x $y
}

set reset_roots {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL" || [is_plain_buffer [$driver getInst]]} {
        continue
    }
    lassign [buffered_loads $net] loads buffers
    set clears [llength [lmap iterm $loads {expr {[[$iterm getMTerm] getName] in {RESET_B SET_B} ? 1 : [continue]}}]]
    if {$clears >= $reset_least_sinks} {
        lappend reset_roots [list $net $loads $buffers $clears]
    }
}
foreach root $reset_roots {
    lassign $root net loads buffers clears
    set name [$net getName]
    foreach buffer $buffers {
        set buffer_net [output_net $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffer_net
    }
    set sinks {}
    foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y]
    }
    set tree_name reset_tree_[regsub -all {[^A-Za-z0-9]+} $name _]

    # trunk from the driver to the top node, with its root beside the driver
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set point [reset_link [reset_node $sinks $tree_name] $x $y ${tree_name}_trunk]
    set point [reset_node [list [list [lindex $point 0] $x $y]] ${tree_name}_root]
    [[lindex $point 0] getInst] swapMaster [[ord::get_db] findMaster $reset_node_buffer]
    [lindex $point 0] connect $net
    puts "place: reset tree on $name, [llength $sinks] sinks of which $clears clear or preset pins,\
        [llength [get_cells ${tree_name}*]] buffers in place of [llength $buffers]"
}
global_connect
puts "place: [llength $reset_roots] reset trees"

# Repair would string buffers along the long branches and the trunk again, so the trees are kept from it. The
# routing stage releases them for antenna repair.
set_dont_touch [get_nets reset_tree_*]
set_dont_touch [get_cells reset_tree_*]

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement

# repair after legalization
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
