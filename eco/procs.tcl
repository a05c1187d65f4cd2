# procedures of a metal-only change on a routed database

set allowed_layers {li1 mcon met1 via met2 via2 met3}

# wiring layers of a net
proc net_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    lsort [dict keys $layers]
}

proc above_met3 {net} {
    set high {}
    foreach layer [net_layers $net] {
        if {$layer ni $::allowed_layers} {
            lappend high $layer
        }
    }
    return $high
}

# instances and pins
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [string map {\\ {}} [$inst getName]]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: [llength $found] registers named $name"
    }
    lindex $found 0
}

# output and input pins of a net or an instance
proc outputs {object} {
    lmap iterm [$object getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc loads {object} {
    lmap iterm [$object getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc driver {net} {
    set found [outputs $net]
    if {![llength $found]} {
        error "eco: net [$net getName] has no driver"
    }
    [lindex $found 0] getInst
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_buffer {inst} {
    regexp {__(buf|clkbuf|bufbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
    set found [outputs $inst]
    if {![llength $found]} {
        error "eco: [$inst getName] has no output"
    }
    [lindex $found 0] getNet
}

# the port that a net carries through buffers, or an empty string
proc port_through_buffers {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            return [[lindex $ports 0] getName]
        }
        set source [driver $net]
        if {![is_buffer $source]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# every input pin that a net reaches through buffers
proc pins_through_buffers {net} {
    set found {}
    foreach iterm [loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[pins_through_buffers [output_net $inst]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc distance {inst x y} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

# a spare taken must still be unused: inputs on its group's ties and outputs unloaded
proc spare_unused {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
            return 0
        }
        if {[$iterm isInputSignal] && $pin ne "CLK" && ![regexp {^spare_([a-z0-9]+_)?g[0-9]+_(low|high)$} [$net getName]]} {
            return 0
        }
    }
    return 1
}

# reconnection
# Spares and their tie nets are dont_touch, which the connection must lift for a moment. A net named that the
# database lacks is created.
proc reconnect {gates} {
    set created {}
    foreach {name pins} $gates {
        set inst [$::block findInst $name]
        foreach {pin net_name} $pins {
            set net [$::block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $net_name]
                lappend created $net_name
            }
            set iterm [$inst findITerm $pin]
            set old [$iterm getNet]
            set kept [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
            if {$old ne "NULL"} {
                lappend kept $old [$old isDoNotTouch]
                $old setDoNotTouch 0
            }
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            foreach {object flag} $kept {
                $object setDoNotTouch $flag
            }
        }
    }
    return $created
}

# held wiring
# The router moves sound wires of other nets to make way, and neither dont_touch nor a fixed wire type stops it. Every
# other net is marked special for the route, since the routers route no special net and take its wiring as fixed, and
# is cleared again afterwards with its wiring as it was.
proc hold_other_nets {} {
    set ::held {}
    foreach net [$::block getNets] {
        if {[$net getName] ni $::rerouted && ![$net isSpecial]} {
            $net setSpecial
            lappend ::held $net
        }
    }
    puts "eco: [llength $::held] nets held"
}

# held nets with met3 or lower shapes over an area
proc nets_over {x0 y0 x1 y1} {
    set found {}
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net $::held {
        if {![$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        set bounds [[$net getWire] getBBox]
        if {[$bounds xMin] >= $x1 || [$bounds xMax] <= $x0 || [$bounds yMin] >= $y1 || [$bounds yMax] <= $y0} {
            continue
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape xMin] >= $x1 || [$shape xMax] <= $x0 || [$shape yMin] >= $y1 || [$shape yMax] <= $y0} {
                continue
            }
            if {[$shape isVia] || [[$shape getTechLayer] getName] in $::allowed_layers} {
                lappend found $net
                break
            }
        }
    }
    return $found
}

proc grown {box margin} {
    set grow [expr {round($margin * [$::block getDbUnitsPerMicron])}]
    list [expr {[lindex $box 0] - $grow}] [expr {[lindex $box 1] - $grow}] [expr {[lindex $box 2] + $grow}] \
        [expr {[lindex $box 3] + $grow}]
}

proc release_for_route {net reason} {
    if {[$net getName] in $::rerouted} {
        return 0
    }
    if {[$net getSigType] eq "CLOCK"} {
        puts "eco: [$net getName] $reason, but stays held as a clock net"
        return 0
    }
    set high [above_met3 $net]
    if {[llength $high]} {
        puts "eco: [$net getName] $reason, but stays held since it is wired on [join $high { }]"
        return 0
    }
    $net clearSpecial
    odb::dbWire_destroy [$net getWire]
    lappend ::rerouted [$net getName]
    puts "eco: [$net getName] $reason and is routed again"
    return 1
}

# route
# A round that leaves violations or a pin without a way in frees the held nets that the router names there, each after
# the same check of its layers, and routes them again with the others.
proc route_changed_nets {layout_dir} {
    set route_rounds 6
    set route_nets 1
    set retried 0
    for {set round 1} {$round <= $route_rounds} {incr round} {
        if {$route_nets} {
            set_routing_layers -signal met1-met3
            global_route
            set route_nets 0
        }
        set failed [catch {with_output_to_variable report {
            detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -output_drc $layout_dir/eco_drc.rpt
        }} message]
        puts $report
        set freed 0
        if {$failed} {
            set pins [regexp -all -inline {No access point for (\S+)/(\S+) } $report]
            if {![llength $pins]} {
                error "eco: detailed route failed: $message"
            }
            foreach {- inst_name pin} $pins {
                set box [[[$::block findInst $inst_name] findITerm $pin] getBBox]
                set area [grown [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 0.17]
                foreach net [nets_over {*}$area] {
                    incr freed [release_for_route $net "covers $inst_name/$pin"]
                }
            }
        } else {
            set handle [open $layout_dir/eco_drc.rpt]
            set markers [read $handle]
            close $handle
            if {![regexp {violation type} $markers]} {
                break
            }
            # a second call goes on from the wires of the first and often closes the route
            if {!$retried} {
                set retried 1
                continue
            }
            set dbu [$::block getDbUnitsPerMicron]
            foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $markers] {
                set area [grown [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] 0.2]
                foreach net [nets_over {*}$area] {
                    incr freed [release_for_route $net "passes a violation at ($x0, $y0)"]
                }
            }
        }
        if {!$freed} {
            error "eco: round $round leaves violations, and no held net there can be routed again"
        }
        set route_nets 1
        set retried 0
    }
    if {$round > $route_rounds} {
        error "eco: violations left after $route_rounds rounds"
    }

    foreach net $::held {
        $net clearSpecial
    }
    foreach name $::rerouted {
        set high [above_met3 [$::block findNet $name]]
        if {[llength $high]} {
            error "eco: $name was routed on [join $high { }]"
        }
    }
}

# checks of the routed change
# No diode can be added, so an antenna violation on a new route stops the change as a router violation does.
source flow/checks.tcl

proc check_routed {layout_dir} {
    routed_checks eco $layout_dir
}

# timing on extracted wires, as the finishing stage reads it
proc extract_and_time {layout_dir summary} {
    uplevel #0 {
        source flow/scenes.tcl
        set ::clock_tree_built 1
        foreach {mode sdc} [list func $func_sdc shift $shift_sdc capture $capture_sdc] {
            read_mode $mode $sdc
            set_propagated_clock [all_clocks]
        }
        set_mode func
        unset_case_analysis [get_ports scan_en]
        source $platform_dir/setRC.tcl
    }
    extracted_timing eco $layout_dir $summary
    report_check_types -max_slew -max_capacitance -violators
}

# worst setup and hold through a pin in every scene
proc report_through {pin} {
    foreach scene [sta::scenes] {
        set slacks {}
        foreach kind {max min} {
            set paths [find_timing_paths -path_delay $kind -scenes [$scene name] -through [get_pins $pin] \
                -group_path_count 1]
            lappend slacks [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
        }
        puts "eco: through $pin in [$scene name]: setup [lindex $slacks 0] hold [lindex $slacks 1]"
    }
}
