source flow/settings.tcl
set start_dir $::env(ECO_START)
set layout_dir $::env(ECO_LAYOUT)
read_db $start_dir/final.odb
set block [ord::get_db_block]

# wiring layers of a net; the change may destroy and draw wires on these alone
set allowed_layers {li1 mcon met1 via met2 via2 met3}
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

# nets of the release that carry each tap's function, and the two next states, which are confirmed below
set candidates {}
set handle [open $::env(ECO_TAPS)]
foreach line [split [string trim [read $handle]] \n] {
    dict set candidates [lindex $line 0] [lrange $line 1 end]
}
close $handle
set taps {}
foreach name {error_next read_data_6_hold} {
    dict set taps $name [$block findNet [lindex [dict get $candidates $name] 0]]
}

# registers that change
# reg_error_q takes a new next state, so that a STATUS write is answered OKAY, and the cell that loads
# reg_rdata_q[6] a new hold term, so that a STATUS read returns the flag. Each is confirmed by name and pin.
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
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco: net [$net getName] has no driver"
}
set error_register [register u_gap_seq.reg_error_q]
if {[[$error_register findITerm D] getNet] ne [dict get $taps error_next]} {
    error "eco: [$error_register getName] D is not on the tap error_next"
}
set read_register [register {u_gap_seq.reg_rdata_q[6]}]
set read_next [driver [[$read_register findITerm D] getNet]]
if {[[$read_next findITerm B1] getNet] ne [dict get $taps read_data_6_hold]} {
    error "eco: [$read_next getName] B1 is not on the tap read_data_6_hold"
}

# gate list
# Three groups near the register file. The release's decode cells are weak and lie 60 um or more from any spare, so
# each weak net feeds one pin of the spare nearest to it, and the other taps are buffered address bits. spare_g66,
# west of the register file beside the buffers of address bit 9, decodes the STATUS address from address bits 15 to
# 9 and index 2, from buffered bits and the release's own decode of bits 11 to 14; spare_g35 adds bits 8 to 6.
# spare_g35's mux2 sends the set term, and not reg_error_q's next state, on the long way to spare_g39. spare_g35, straight below the request strobe and reg_error_q's old next state, gives reg_error_q its
# new next state, so that a STATUS write is answered OKAY, and forms the clear. spare_g39 holds the flag, which is set
# or cleared in the cycle in which the register file takes a request, and puts it on the hold term of the read data,
# so that a STATUS read returns it. A pin left out keeps its tie. The flag's register is spare_g39's sdfrtp, reset by
# the register file's clear, with its output named as the RTL names the register.
set flag_name spare_g39_sdfrtp
set gates [list \
    spare_g66_inv_1 {A address_11_to_14 Y refused_low_11_14} \
    spare_g66_nand2_0 {A address_9_n B refused_low_11_14 Y refused_high_9_14} \
    spare_g66_nor2_0 {A address_10 B address_15 Y refused_low_10_15} \
    spare_g66_nor2_1 {A refused_high_9_14 B index_2_n Y refused_index_2_low_9_14} \
    spare_g66_nand2_1 {A refused_index_2_low_9_14 B refused_low_10_15 Y refused_status_9_15_n} \
    spare_g35_nor2_0 {A refused_status_9_15_n B address_6_to_8 Y refused_status} \
    spare_g35_nand2_0 {A idle_request_n B spare_g35_high Y refused_request} \
    spare_g35_a21oi {A1 refused_request A2 refused_status Y refused_status_request_n} \
    spare_g35_nand2_1 {A error_next B refused_status_request_n Y refused_error_next_n} \
    spare_g35_xor2 {A refused_error_next_n B spare_g35_high X refused_error_next} \
    [$error_register getName] {D refused_error_next} \
    spare_g35_o21ai {A1 write B1 write_data_6 Y refused_write_6_n} \
    spare_g35_nor2_1 {A refused_status_request_n B refused_write_6_n Y refused_clear} \
    spare_g35_inv_0 {A refused_clear Y refused_clear_n} \
    spare_g35_mux2 {S refused_request A0 spare_g35_high A1 refused_error_next_n X refused_set_n} \
    spare_g39_inv_1 {A refused_request Y refused_request_n} \
    spare_g39_nor2_1 {A refused_request_n B index_2_n_read Y refused_index_2_request} \
    spare_g39_nor2_0 {A refused_clear_n Y refused_clear_again} \
    spare_g39_inv_0 {A u_gap_seq.refused Y refused_flag_n} \
    spare_g39_a21oi {A1 refused_set_n A2 refused_flag_n B1 refused_clear_again Y refused_next} \
    spare_g39_sdfrtp {D refused_next RESET_B core_reset Q u_gap_seq.refused} \
    spare_g39_mux2 {S refused_index_2_request A0 read_data_6_hold A1 refused_flag_n X refused_read_hold} \
    [$read_next getName] {B1 refused_read_hold} \
]

# taps
# Each tap is a net of the release netlist found by its function (eco/refused/taps.py). Among the nets that carry it,
# a net wired above met3 is never taken, since destroying its wire would change a mask that the change must keep, nor
# a net that reaches a port or that another tap has taken. Of the others, the one whose driver is nearest, for its
# drive strength, to the pins that the tap gains is taken.
proc distance {inst x y} {
    set box [$inst getBBox]
    expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}
dict for {name nets} $candidates {
    if {[dict exists $taps $name]} {
        continue
    }
    set users {}
    foreach {inst_name pins} $gates {
        foreach {pin net_name} $pins {
            if {$net_name eq $name} {
                lappend users [$block findInst $inst_name]
            }
        }
    }
    if {![llength $users]} {
        continue
    }
    set x 0
    set y 0
    foreach inst $users {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2 / [llength $users]}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2 / [llength $users]}]
    }
    set best ""
    foreach candidate $nets {
        set net [$block findNet $candidate]
        if {$net eq "NULL"} {
            error "eco: tap $name: no net $candidate in the start database"
        }
        set high [above_met3 $net]
        if {[llength $high]} {
            puts "eco: tap $name: $candidate not taken, wired on [join $high { }]"
            continue
        }
        if {[llength [$net getBTerms]]} {
            puts "eco: tap $name: $candidate not taken, it reaches a port"
            continue
        }
        if {$net in [dict values $taps]} {
            puts "eco: tap $name: $candidate not taken, another tap has it"
            continue
        }
        # a far strong driver is worth a near weak one: distance over drive strength
        set drive [lindex [split [[[driver $net] getMaster] getName] _] end]
        set reach [distance [driver $net] $x $y]
        if {$best eq "" || double($reach) / $drive < double($best_reach) / $best_drive} {
            set best_drive $drive
            set best $net
            set best_reach $reach
        }
    }
    if {$best eq ""} {
        error "eco: tap $name: every net that carries it is wired above met3 or reaches a port"
    }
    dict set taps $name $best
    puts [format "eco: tap %s: %s, driven %.0f um from its new pins, wired on %s" $name [$best getName] \
        [expr {$best_reach / [$block getDbUnitsPerMicron]}] [join [net_layers $best] { }]]
}

# every spare taken must still be unused: inputs on its group's ties and outputs unloaded
foreach {name pins} $gates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    if {![string match spare_* $name]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] && [llength [$net getITerms]] > 1} {
            error "eco: $name/$pin already drives [$net getName]"
        }
        if {[$iterm isInputSignal] && $pin ne "CLK" && ![string match spare_g*_low [$net getName]] && \
            ![string match spare_g*_high [$net getName]]} {
            error "eco: $name/$pin is on [$net getName], not a tie"
        }
    }
}

# the flag's register: a spare scan flop with a clear, clocked by core_clk and kept out of the chains
set flag [$block findInst $flag_name]
if {[[$flag getMaster] getName] ne "sky130_fd_sc_hd__sdfrtp_2" || \
    ![string match spare_g*_low [[[$flag findITerm SCE] getNet] getName]] || \
    [[[$flag findITerm CLK] getNet] getSigType] ne "CLOCK"} {
    error "eco: $flag_name is not a free-running sdfrtp_2 with its scan enable low"
}

# nets of the change: every net that gains or loses a pin
set touched {}
foreach {name pins} $gates {
    set inst [$block findInst $name]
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
    if {[dict exists $taps $name]} {
        set name [[dict get $taps $name] getName]
    }
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        set high [above_met3 $net]
        if {[llength $high]} {
            error "eco: net $name is wired on [join $high { }]"
        }
        puts "eco: net $name, wired on [join [net_layers $net] { }]"
        lappend rerouted $name
    }
}

# reconnection
foreach {name pins} $gates {
    set inst [$block findInst $name]
    foreach {pin net_name} $pins {
        if {[dict exists $taps $net_name]} {
            set net [dict get $taps $net_name]
        } else {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $net_name]
                lappend rerouted $net_name
            }
        }
        # spares and their tie nets are dont_touch, which the connection must lift for a moment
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
set rerouted [lsort -unique [lmap name $rerouted {[$block findNet $name] getName}]]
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

# held wiring
# The router moves sound wires of other nets to make way, and neither dont_touch nor a fixed wire type stops it. Every
# other net is marked special for the route, since the routers route no special net and take its wiring as fixed, and
# is cleared again afterwards with its wiring as it was.
set held {}
foreach net [$block getNets] {
    if {[$net getName] ni $rerouted && ![$net isSpecial]} {
        $net setSpecial
        lappend held $net
    }
}
puts "eco: [llength $held] nets held"

# held nets in the way
# Where an old route passed over an unused spare, its metal can leave a pin that is now taken without a way in, or too
# few tracks for the new nets beside it. The router names such pins and places, and each held net with met3 or lower
# shapes over one of them is routed again, after the same check of its layers.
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

# route
# A round that leaves violations or a pin without a way in frees the held nets that the router names there, each after
# the same check of its layers, and routes them again with the others.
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
            set box [[[$block findInst $inst_name] findITerm $pin] getBBox]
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
        set dbu [$block getDbUnitsPerMicron]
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

foreach net $held {
    $net clearSpecial
}
foreach name $rerouted {
    set high [above_met3 [$block findNet $name]]
    if {[llength $high]} {
        error "eco: $name was routed on [join $high { }]"
    }
}
puts "eco: [llength $rerouted] nets routed again: [join [lsort $rerouted] { }]"
set handle [open $layout_dir/eco_nets.txt w]
puts $handle [join [lsort $rerouted] \n]
close $handle
write_db $layout_dir/final.odb
write_def $layout_dir/final.def

# checks
# No diode can be added, so an antenna violation on a new route stops the change as a router violation does.
set antennas [check_antennas -report_file $layout_dir/final_antennas.rpt]
drt::check_drc -output_file $layout_dir/final_drc.rpt
set handle [open $layout_dir/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set opens [hook_wiring_faults]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && \
        [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
        puts "eco: net [$net getName] has no wire"
    }
}
puts "eco: $antennas antenna violations, $markers router DRC violations, $opens wiring faults, $unrouted unrouted nets"
set summary [list "antenna_violations $antennas" "router_drc_violations $markers" "wiring_faults $opens" \
    "unrouted_nets $unrouted"]

# timing on extracted wires
source flow/scenes.tcl
set ::clock_tree_built 1
foreach {mode sdc} [list func $func_sdc shift $shift_sdc capture $capture_sdc] {
    read_mode $mode $sdc
    set_propagated_clock [all_clocks]
}
set_mode func
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
report_slack eco
foreach line [scene_slacks] {
    lassign $line scene setup - hold -
    lappend summary [format "slack %s setup %.4f hold %.4f" $scene $setup $hold]
}
set handle [open $layout_dir/final_summary.txt w]
puts $handle [join $summary \n]
close $handle

# slew and load limits, which every new branch of a weak net of the release must keep
report_check_types -max_slew -max_capacitance -violators
set_mode func

# the new paths: worst setup and hold through each output of a spare taken, in every scene
foreach {name pins} $gates {
    if {![string match spare_* $name]} {
        continue
    }
    foreach {pin net_name} $pins {
        set iterm [[$block findInst $name] findITerm $pin]
        if {![$iterm isOutputSignal]} {
            continue
        }
        foreach scene [sta::scenes] {
            set slacks {}
            foreach kind {max min} {
                set paths [find_timing_paths -path_delay $kind -scenes [$scene name] -through [get_pins $name/$pin] \
                    -group_path_count 1]
                lappend slacks [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
            }
            puts "eco: through $name/$pin in [$scene name]: setup [lindex $slacks 0] hold [lindex $slacks 1]"
        }
    }
}
