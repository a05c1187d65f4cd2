source flow/settings.tcl
source eco/procs.tcl
set start_dir $::env(ECO_START)
set layout_dir $::env(ECO_LAYOUT)
read_db $start_dir/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the synchronizer of the core reset into hclk
# Both flops keep their cells, names and reset. Each is confirmed as a reset-to-0 scan flop on the hclk tree, the
# second fed by the first on its data and scan inputs.
set first [register {u_core_reset_to_hclk.stage[0]}]
set last [register {u_core_reset_to_hclk.stage[1]}]
foreach stage [list $first $last] {
    if {![string match sky130_fd_sc_hd__sdfrtp_* [[$stage getMaster] getName]] || \
        [[[$stage findITerm CLK] getNet] getSigType] ne "CLOCK"} {
        error "eco: [$stage getName] is not a clocked sdfrtp"
    }
}
set first_q [[$first findITerm Q] getNet]
if {[[$last findITerm D] getNet] ne $first_q || [[$last findITerm SCD] getNet] ne $first_q} {
    error "eco: [$last getName] is not fed by [$first getName] on D and SCD"
}

# the first stage's data
# Up to release 1.3 the first stage's D is an inverter of the buffered core_rst_n, its only load. The first stage now
# takes core_rst_n itself, from the net of the port's buffer tree whose driver is nearest to it for its drive strength.
# A spare inverter on the old net, about 100 um away, read -0.037 ns of setup at ss in func against the 6.0 ns bound of
# the reset crossing. The port's own net is never taken, and the inverter of the old net is left without a load.
set old_data [[$first findITerm D] getNet]
set inverter [driver $old_data]
if {![is_inverter $inverter] || [port_through_buffers [[$inverter findITerm A] getNet]] ne "core_rst_n" || \
    [llength [loads $old_data]] != 1} {
    error "eco: [$old_data getName] is not an inverted core_rst_n with the first stage as its only load"
}
set port_net [[$block findBTerm core_rst_n] getNet]
set tree {}
set next [list $port_net]
while {[llength $next]} {
    set net [lindex $next 0]
    set next [lrange $next 1 end]
    foreach iterm [loads $net] {
        if {[is_buffer [$iterm getInst]]} {
            set output [output_net [$iterm getInst]]
            lappend tree $output
            lappend next $output
        }
    }
}
set first_box [$first getBBox]
set x [expr {([$first_box xMin] + [$first_box xMax]) / 2}]
set y [expr {([$first_box yMin] + [$first_box yMax]) / 2}]
set reset_data ""
foreach net $tree {
    if {[llength [above_met3 $net]]} {
        continue
    }
    set drive [lindex [split [[[driver $net] getMaster] getName] _] end]
    set reach [distance [driver $net] $x $y]
    if {$reset_data eq "" || double($reach) / $drive < double($best_reach) / $best_drive} {
        set reset_data $net
        set best_reach $reach
        set best_drive $drive
    }
}
if {$reset_data eq ""} {
    error "eco: no net of core_rst_n's buffer tree is wired on met3 or lower"
}
puts [format "eco: first stage's data from %s, driven by %s %.0f um away, in place of %s from %s" [$reset_data getName] \
    [[driver $reset_data] getName] [expr {$best_reach / $dbu}] [$old_data getName] [$inverter getName]]

# core_in_reset_h and its loads
# Every load of the last stage's output moves to the new core_in_reset_h. The scan chain runs on from the last stage
# through the same buffers, so a chain input lies below them. The new inverter would turn the chain's data over from
# there on, and a second spare, on the last stage's scan input, turns it back, so that the chain shifts as before.
set core_running [[$last findITerm Q] getNet]
set moved [loads $core_running]
set reached [concat {*}[lmap iterm $moved {
    expr {[is_buffer [$iterm getInst]] ? [pins_through_buffers [output_net [$iterm getInst]]] : [list $iterm]}
}]]
set chain_pins [lmap iterm $reached {expr {[[$iterm getMTerm] getName] eq "SCD" ? [pin_name $iterm] : [continue]}}]
puts "eco: core_in_reset_h on [$core_running getName], loads [join [lmap iterm $moved {pin_name $iterm}] { }]"
puts "eco: core_in_reset_h reaches [join [lmap iterm $reached {pin_name $iterm}] { }]"
if {[llength $chain_pins] != 1} {
    error "eco: [llength $chain_pins] scan inputs below core_in_reset_h, where the gate list expects one"
}
puts "eco: the scan chain runs on to [join $chain_pins]"

# spares
# the group nearest to the two stages that still holds two unused inv_2
set last_box [$last getBBox]
set x [expr {([$first_box xMin] + [$first_box xMax] + [$last_box xMin] + [$last_box xMax]) / 4}]
set y [expr {([$first_box yMin] + [$first_box yMax] + [$last_box yMin] + [$last_box yMax]) / 4}]
set best ""
foreach tie [$block getInsts] {
    if {![regexp {^spare_(g[0-9]+)_tie$} [$tie getName] - group]} {
        continue
    }
    set cells [lmap name [list spare_${group}_inv_0 spare_${group}_inv_1] {$block findInst $name}]
    if {"NULL" in $cells || [lsearch -exact -not [lmap cell $cells {spare_unused $cell}] 1] >= 0} {
        continue
    }
    set reach [distance $tie $x $y]
    if {$best eq "" || $reach < $best_reach} {
        set best $group
        set best_reach $reach
    }
}
if {$best eq ""} {
    error "eco: no spare group with two inverters unused"
}
puts [format "eco: spare group %s, %.0f um from the synchronizer" $best [expr {$best_reach / $dbu}]]
set low [$block findNet spare_${best}_low]

# gate list
# The first stage takes core_rst_n, so that the pair holds "core running", inv_1 gives core_in_reset_h from the last
# stage, and inv_0 turns the chain's data back on the last stage's scan input.
set gates [list \
    [$first getName] [list D [$reset_data getName]] \
    spare_${best}_inv_0 [list A [$first_q getName] Y bridge_scan_inverted] \
    [$last getName] {SCD bridge_scan_inverted} \
    spare_${best}_inv_1 [list A [$core_running getName] Y core_in_reset_h] \
]
foreach iterm $moved {
    lappend gates [[$iterm getInst] getName] [list [[$iterm getMTerm] getName] core_in_reset_h]
}
set named [list [$old_data getName] [$reset_data getName] [$first_q getName] bridge_scan_inverted \
    [$core_running getName] core_in_reset_h [$low getName]]

# nets of the change: every net that gains or loses a pin, with its layers
# A net that the gate list does not name, or one wired above met3, stops the change before any edit.
set touched {}
foreach {name pins} $gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    if {[string match spare_* $name] && ![spare_unused $inst]} {
        error "eco: $name is already in use"
    }
    foreach {pin net_name} $pins {
        set old [[$inst findITerm $pin] getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] 1
        }
        dict set touched $net_name 1
    }
}
set rerouted {}
foreach name [dict keys $touched] {
    if {$name ni $named} {
        error "eco: net $name would change, and the gate list does not name it"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "eco: net $name, new"
        continue
    }
    set high [above_met3 $net]
    if {[llength $high]} {
        error "eco: net $name is wired on [join $high { }]"
    }
    puts "eco: net $name, wired on [join [net_layers $net] { }]"
    lappend rerouted $name
}

# edit
lappend rerouted {*}[reconnect $gates]
set rerouted [lsort -unique $rerouted]
foreach name $rerouted {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [llength $rerouted] nets to route again: [join $rerouted { }]"
write_def $layout_dir/edit.def

# The edited netlist is proved against the patched RTL before any wire is laid: a run with ECO_EDIT_ONLY set ends
# here, and the full run repeats the same edit.
if {[info exists ::env(ECO_EDIT_ONLY)]} {
    exit
}

hold_other_nets
route_changed_nets $layout_dir
puts "eco: [llength $rerouted] nets routed again: [join [lsort $rerouted] { }]"
set handle [open $layout_dir/eco_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

set summary [check_routed $layout_dir]
extract_and_time $layout_dir $summary

# each changed net: its worst slew at every load, and the worst setup and hold through its driver
foreach name [lsort $rerouted] {
    set net [$block findNet $name]
    foreach iterm [loads $net] {
        report_slews [get_pins [pin_name $iterm]]
    }
    report_through [pin_name [lindex [outputs $net] 0]]
}
