source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set passed 0
set failed 0

proc verdict {name problems} {
    if {[llength $problems]} {
        puts "FAIL $name: [join [lrange $problems 0 4] {; }][expr {[llength $problems] > 5 ? " and [expr {[llength $problems] - 5}] more" : ""}]"
        incr ::failed
    } else {
        puts "PASS $name"
        incr ::passed
    }
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc box_of {object} {
    if {[catch {$object xMin}]} {
        set object [$object getBBox]
    }
    lmap value [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]] {microns $value}
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# starting utilization, overlapping halos counted once
set problems {}
set cell_area 0.0
set handle [open $build_dir/synth_cells.txt]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*[0-9]+\s+([0-9.]+)\s+sky130_fd_sc_hd__} $line -> area]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
close $handle
lassign $macro_halo halo_x halo_y
set kept {}
set xs {}
set ys {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set box [list [expr {max($x0 - $halo_x, $core_x0)}] [expr {max($y0 - $halo_y, $core_y0)}] \
        [expr {min($x1 + $halo_x, $core_x1)}] [expr {min($y1 + $halo_y, $core_y1)}]]
    lappend kept $box
    lappend xs [lindex $box 0] [lindex $box 2]
    lappend ys [lindex $box 1] [lindex $box 3]
}
set xs [lsort -real -unique $xs]
set ys [lsort -real -unique $ys]
set kept_area 0.0
foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
        foreach box $kept {
            lassign $box x0 y0 x1 y1
            if {$xa >= $x0 && $xb <= $x1 && $ya >= $y0 && $yb <= $y1} {
                set kept_area [expr {$kept_area + ($xb - $xa) * ($yb - $ya)}]
                break
            }
        }
    }
}
set start [expr {$cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $kept_area)}]
puts [format "starting utilization %.1f%%, set to %.1f%%" [expr {100 * $start}] [expr {100 * $utilization}]]
puts [format "outline: die %.2f x %.2f um, aspect %.2f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]]
if {$utilization != 0.55} {
    lappend problems "the flow starts at [expr {100 * $utilization}]%, not 55%"
}
if {abs($start - $utilization) > 0.01} {
    lappend problems [format "the core gives %.1f%%" [expr {100 * $start}]]
}
verdict utilization $problems

# macros inside the core and on the grid
set problems {}
foreach inst $macros {
    set name [$inst getName]
    lassign [box_of $inst] x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
        lappend problems "$name leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus]"
    }
    set column [expr {($x0 - $core_x0) / $site_width}]
    set row [expr {($y0 - $core_y0) / $row_height}]
    if {abs($column - round($column)) > 1e-3 || abs($row - round($row)) > 1e-3} {
        lappend problems "$name is off the placement grid"
    }
    foreach {gap edge} [list [expr {$x0 - $core_x0}] west [expr {$core_x1 - $x1}] east [expr {$y0 - $core_y0}] south [expr {$core_y1 - $y1}] north] {
        if {$gap > 1e-3 && $gap < $least_edge} {
            lappend problems [format "%s stands %.2f um from the %s core edge" $name $gap $edge]
        }
    }
    set top [expr {fmod($y1 - $top_edge_offset + 100 * $top_edge_pitch, $top_edge_pitch)}]
    if {min($top, $top_edge_pitch - $top) > $top_edge_tolerance + 1e-3} {
        lappend problems [format "the top edge of %s lies %.2f um above the %.1f um grid" $name \
            [expr {fmod($y1, $top_edge_pitch)}] $top_edge_pitch]
    }
    foreach other $macros {
        if {$other ne $inst && [overlap [box_of $inst] [box_of $other]]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
}
verdict macros $problems

# macro orientation and tier
set problems {}
foreach {kind query} $macro_kinds {
    lassign $query master_name pattern
    set found {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
            lappend found [list [expr {[info exists index] ? $index : 0}] $inst]
            unset -nocomplain index
        }
    }
    set kinds($kind) [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set tier_bottom $core_y1
foreach tier $tiers {
    set bottoms {}
    set west_edge ""
    foreach item [lrange $tier 1 end] {
        if {[llength $item] == 1} {
            continue
        }
        lassign $item kind index orientation
        set inst [lindex $kinds($kind) $index]
        if {$inst eq ""} {
            lappend problems "no macro $kind $index"
            continue
        }
        if {[$inst getOrient] ne $orientation} {
            lappend problems "[$inst getName] is [$inst getOrient], not $orientation"
        }
        lassign [box_of $inst] x0 y0 x1 y1
        if {$y1 > $tier_bottom + 1e-3} {
            lappend problems "[$inst getName] rises above the tier to its north"
        }
        if {$west_edge ne "" && $x0 < $west_edge - 1e-3} {
            lappend problems "[$inst getName] stands west of its west neighbour"
        }
        set west_edge $x1
        lappend bottoms $y0
    }
    if {[llength $bottoms]} {
        set tier_bottom [tcl::mathfunc::min {*}$bottoms]
    }
}
verdict orientation $problems

# halos and channel blockages
set problems {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set kept [list [expr {$x0 - $halo_x + 1e-3}] [expr {$y0 - $halo_y + 1e-3}] [expr {$x1 + $halo_x - 1e-3}] [expr {$y1 + $halo_y - 1e-3}]]
    foreach row [$block getRows] {
        if {[overlap [box_of $row] $kept]} {
            lappend problems "row [$row getName] enters the halo of [$inst getName]"
            break
        }
    }
}
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_of [$blockage getBBox]]
    }
}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$ox1 < $x0 && $x0 - $ox1 > 2 * $halo_x && $x0 - $ox1 < 4 * $least_control && $oy0 < $y1 && $y0 < $oy1} {
            set channel [list [expr {$ox1 + $halo_x + 1.0}] [expr {max($y0, $oy0) + 1.0}] [expr {$x0 - $halo_x - 1.0}] [expr {min($y1, $oy1) - 1.0}]]
            if {![llength [lmap box $soft {if {![overlap $box $channel]} continue; set box}]]} {
                lappend problems "no soft blockage between [$other getName] and [$inst getName]"
            }
        }
    }
}
verdict keep-outs $problems

# control and tie channels
set problems {}
foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set west_room [expr {$x0 - $core_x0}]
    set east_room [expr {$core_x1 - $x1}]
    foreach other $macros {
        lassign [box_of $other] ox0 oy0 ox1 oy1
        if {$other eq $inst || $oy0 >= $y1 || $y0 >= $oy1} {
            continue
        }
        if {$ox1 <= $x0 + 1e-3} {
            set west_room [expr {min($west_room, $x0 - $ox1)}]
        } elseif {$ox0 >= $x1 - 1e-3} {
            set east_room [expr {min($east_room, $ox0 - $x1)}]
        }
    }
    set orientation [$inst getOrient]
    if {$orientation ni {R0 MY MX R180}} {
        lappend problems "[$inst getName] is $orientation"
        continue
    }
    if {[control_side $orientation] eq "west"} {
        lassign [list $west_room $east_room] control tie
    } else {
        lassign [list $east_room $west_room] control tie
    }
    if {$control < $least_control - $site_width} {
        lappend problems [format "%s has %.2f um on its control side" [$inst getName] $control]
    }
    if {$tie < min($least_tie, $least_edge) - $site_width} {
        lappend problems [format "%s has %.2f um on its tie side" [$inst getName] $tie]
    }
}
verdict channels $problems

# pin edge, layer and order
set problems {}
set expected {}
set handle [open $pin_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^(\S+)\[([0-9]+):([0-9]+)\]$} $line -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend expected $name\[$bit\]
        }
    } else {
        lappend expected $line
    }
}
close $handle
set pins {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes [lmap pin [$bterm getBPins] {lindex [$pin getBoxes] 0}]
    if {![llength $boxes]} {
        lappend problems "[$bterm getName] has no pin"
        continue
    }
    set shape [lindex $boxes 0]
    lassign [box_of $shape] x0 y0 x1 y1
    if {abs($y0 - $die_y0) > 1e-3} {
        lappend problems "[$bterm getName] is not on the south edge"
    }
    if {[[$shape getTechLayer] getName] ne $pin_layer} {
        lappend problems "[$bterm getName] is on [[$shape getTechLayer] getName]"
    }
    lappend pins [list [expr {($x0 + $x1) / 2}] [$bterm getName]]
}
set order [lmap entry [lsort -real -index 0 $pins] {lindex $entry 1}]
if {$order ne $expected} {
    for {set at 0} {$at < [llength $expected]} {incr at} {
        if {[lindex $order $at] ne [lindex $expected $at]} {
            lappend problems "pin [expr {$at + 1}] west to east is [lindex $order $at], not [lindex $expected $at]"
            break
        }
    }
    if {[llength $order] != [llength $expected]} {
        lappend problems "[llength $order] pins, [llength $expected] in $pin_file"
    }
}
verdict pins $problems

# signal routing layers
set problems {}
set tech [[ord::get_db] getTech]
if {$signal_layers ne "met1-met5"} {
    lappend problems "the flow routes signals on $signal_layers"
}
foreach name {met1 met2 met3 met4 met5} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
        lappend problems "$name is no routing layer"
    }
}
# wires of a routed DEF, with the top layer of each via
set top_level [[$tech findLayer met5] getRoutingLevel]
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
            $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            continue
        }
        if {[$layer getRoutingLevel] > $top_level} {
            lappend problems "[$net getName] runs on [$layer getName]"
            break
        }
    }
}
verdict routing-layers $problems

# scan chains
# Buffers, inverters and hold delays that repair put on a chain are followed. A link with an odd number of inverters
# is a fault, each one listed, since the chains are stitched from Q to the next scan input alone.
proc onward {net} {
    set found {}
    set waiting [list $net 0]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net inverted]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inverted]
            } elseif {[regexp {__((clk|buf)?buf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
                lappend waiting [[$inst findITerm X] getNet] $inverted
            } elseif {[regexp {__((clk|buf)?inv|clkinvlp)_[0-9]+$} $master]} {
                lappend waiting [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
    }
    return $found
}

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
        } elseif {[regexp {__(clk)?(buf|inv|bufbuf|bufinv|invlp)_[0-9]+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set ::clock_roots($start) $root
    return $root
}

set problems {}
set expected_chains 0
foreach {root count} $scan_domains {
    incr expected_chains $count
}
set chains 0
set stitched 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
        continue
    }
    incr chains
    set net [$bterm getNet]
    set roots {}
    set last ""
    set ended 0
    for {set length 0} {$length < 100000} {incr length} {
        set next [onward $net]
        if {[llength $next] != 1} {
            lappend problems "scan_in\[$chain\] leads to [llength $next] scan pins after $length flip-flops"
            break
        }
        lassign [lindex $next 0] kind next inverted
        if {$inverted} {
            set link "chain $chain inverts from [expr {$last eq "" ? "scan_in\[$chain\]" : [$last getName]}] to\
                [$next getName], after $length flip-flops"
            puts "scan chains: $link"
            lappend problems $link
        }
        if {$kind eq "port"} {
            if {[$next getName] ne "scan_out\[$chain\]"} {
                lappend problems "scan_in\[$chain\] ends at [$next getName]"
            }
            set ended 1
            break
        }
        lappend roots [root_of [[$next findITerm CLK] getNet]]
        set last $next
        set net [[$next findITerm Q] getNet]
    }
    if {!$ended} {
        continue
    }
    if {[llength [lsort -unique $roots]] != 1} {
        lappend problems "chain $chain crosses clock domains [lsort -unique $roots]"
    }
    if {$last ne "" && [regexp $sync_first_stage [$last getName]]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    incr stitched
}
puts "scan chains: $stitched of $chains stitched, $expected_chains expected"
if {$chains != $expected_chains || $stitched != $expected_chains} {
    lappend problems "$stitched chains stitched of $chains, not $expected_chains"
}
verdict scan-chains $problems

# spare groups
# A spare is used once an input other than its clock leaves its group's tie, or once its output drives a load. An
# unused spare keeps its inputs on the tie, its outputs unloaded and its flop clocked from its group's clock, core_clk
# for a group spare_gNN and the domain's clock for a group spare_DOMAIN_gN.
set spare_contents {
    sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__nand2_2 2 sky130_fd_sc_hd__nor2_2 2 sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1 sky130_fd_sc_hd__mux2_2 1 sky130_fd_sc_hd__xor2_2 1 sky130_fd_sc_hd__sdfrtp_2 1
    sky130_fd_sc_hd__sdfstp_2 1 sky130_fd_sc_hd__conb_1 1
}
set spare_masters {}
foreach row $spare_rows {
    foreach {name master} $row {
        dict set spare_masters $name sky130_fd_sc_hd__$master
    }
}
set problems {}
set groups {}
set group_clocks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_((?:([a-z0-9]+)_)?g[0-9]+)_} $name -> group domain]} {
        if {$domain eq ""} {
            set clock core_clk
        } elseif {[dict exists $spare_domains $domain]} {
            set clock [lindex [dict get $spare_domains $domain] 0]
        } else {
            lappend problems "$name names no clock domain of the spare settings"
            continue
        }
        dict lappend groups $group $inst
        dict set group_clocks $group $clock
    } elseif {[string match spare_* $name]} {
        lappend problems "$name belongs to no group"
    }
}
set group_counts {}
dict for {group clock} $group_clocks {
    dict incr group_counts $clock
}
set core_groups [expr {[dict exists $group_counts core_clk] ? [dict get $group_counts core_clk] : 0}]
if {$core_groups < $spare_groups || $core_groups > 1.1 * $spare_groups} {
    lappend problems "$core_groups core_clk spare groups, not $spare_groups to [expr {int(1.1 * $spare_groups)}]"
}
foreach {domain setting} $spare_domains {
    lassign $setting clock prefixes
    set count [expr {[dict exists $group_counts $clock] ? [dict get $group_counts $clock] : 0}]
    if {$count < [llength $prefixes]} {
        lappend problems "$count $clock spare groups, not at least [llength $prefixes]"
    }
}

proc pin_net {iterm} {
    set net [$iterm getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

proc loaded {iterm} {
    set net [$iterm getNet]
    expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

proc spare_used {inst low high} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[loaded $iterm]} {
                return 1
            }
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            if {[pin_net $iterm] ni [list "" $low $high]} {
                return 1
            }
        }
    }
    return 0
}

set group_boxes {}
set reach_boxes {}
set unused_flops {}
set used {}
dict for {group members} $groups {
    set group_clock [dict get $group_clocks $group]
    set counts {}
    set tie ""
    foreach inst $members {
        dict incr counts [[$inst getMaster] getName]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
            set tie $inst
        }
    }
    foreach {master count} $spare_contents {
        if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
            lappend problems "spare group $group holds [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}] $master, not $count"
        }
    }
    if {[llength $members] != 13} {
        lappend problems "spare group $group holds [llength $members] cells, not 13"
    }
    if {$tie eq ""} {
        continue
    }
    set low [pin_net [$tie findITerm LO]]
    set high [pin_net [$tie findITerm HI]]
    foreach net [list $low $high] {
        if {$net eq ""} {
            lappend problems "the tie of spare group $group drives nothing"
            continue
        }
        foreach iterm [[$block findNet $net] getITerms] {
            if {![string match spare_${group}_* [[$iterm getInst] getName]]} {
                lappend problems "$net of spare group $group reaches [[$iterm getInst] getName]"
            }
        }
        if {[llength [[$block findNet $net] getBTerms]]} {
            lappend problems "$net of spare group $group reaches a port"
        }
    }

    set x0 ""
    set group_flops 0
    foreach inst $members {
        lassign [box_of $inst] bx0 by0 bx1 by1
        if {$x0 eq ""} {
            lassign [list $bx0 $by0 $bx1 $by1] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, $bx0)}]
        set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]
        set y1 [expr {max($y1, $by1)}]
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            lappend problems "[$inst getName] is not fixed"
        }
        set kind [string range [$inst getName] [string length spare_${group}_] end]
        if {![dict exists $spare_masters $kind]} {
            lappend problems "[$inst getName] is no cell of a spare group"
        } elseif {[[$inst getMaster] getName] ne [dict get $spare_masters $kind]} {
            lappend problems "[$inst getName] is [[$inst getMaster] getName], not [dict get $spare_masters $kind]"
        }
        if {$inst eq $tie} {
            continue
        }

        # used spare
        if {[spare_used $inst $low $high]} {
            dict lappend used $group $kind
            set loads 0
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                set net [pin_net $iterm]
                if {[$iterm isOutputSignal]} {
                    if {$net eq ""} {
                        continue
                    }
                    if {[loaded $iterm]} {
                        incr loads
                    }
                    if {$net in [list $low $high]} {
                        lappend problems "[$inst getName]/$pin drives its group's tie net $net"
                        continue
                    }
                    foreach other [[$iterm getNet] getITerms] {
                        if {$other ne $iterm && [$other isOutputSignal]} {
                            set driver [[$other getInst] getName]/[[$other getMTerm] getName]
                            lappend problems "[$inst getName]/$pin and $driver both drive $net"
                        }
                    }
                    foreach bterm [[$iterm getNet] getBTerms] {
                        if {[$bterm getIoType] ne "OUTPUT"} {
                            lappend problems "[$inst getName]/$pin and the port [$bterm getName] both drive $net"
                        }
                    }
                } elseif {[$iterm isInputSignal]} {
                    if {$net eq ""} {
                        lappend problems "[$inst getName]/$pin is on no net"
                    } elseif {$pin eq "CLK"} {
                        if {[root_of [$iterm getNet]] eq ""} {
                            lappend problems "[$inst getName]/CLK is clocked from no clock port"
                        }
                    } elseif {$pin in {SCE SCD} && $net ne $low} {
                        lappend problems "[$inst getName]/$pin is on $net, not its group's low tie, and takes the flop\
                            onto a scan chain"
                    }
                }
            }
            if {!$loads} {
                lappend problems "[$inst getName] is used but drives no load"
            }
            continue
        }

        # unused spare
        if {[$inst findITerm CLK] ne "NULL"} {
            incr group_flops
            if {[[$inst findITerm CLK] getNet] ne "NULL"} {
                lassign [box_of $inst] fx0 fy0 fx1 fy1
                dict lappend unused_flops [root_of [[$inst findITerm CLK] getNet]] \
                    [list [expr {($fx0 + $fx1) / 2}] [expr {($fy0 + $fy1) / 2}]]
            }
        }
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set net [pin_net $iterm]
            if {[$iterm isOutputSignal]} {
                if {[loaded $iterm]} {
                    lappend problems "[$inst getName]/$pin drives $net"
                }
            } elseif {[$iterm isInputSignal]} {
                if {$pin eq "CLK"} {
                    if {$net eq "" || [root_of [$iterm getNet]] ne $group_clock} {
                        lappend problems "[$inst getName]/CLK is not clocked from $group_clock"
                    }
                } elseif {$net ne [expr {$pin in {RESET_B SET_B} ? $high : $low}]} {
                    lappend problems "[$inst getName]/$pin is on [expr {$net eq "" ? "no net" : $net}], not its group's tie"
                }
            }
        }
    }
    dict set group_boxes $group [list $x0 $y0 $x1 $y1]
    if {$group_flops && $group_clock eq "core_clk"} {
        dict set reach_boxes $group [list $x0 $y0 $x1 $y1]
    }
}

# used spares by group and by type
set by_group {}
set by_type {}
set used_count 0
foreach group [lsort [dict keys $used]] {
    set used_kinds [lsort [dict get $used $group]]
    lappend by_group "spare_$group [join $used_kinds { }]"
    incr used_count [llength $used_kinds]
    foreach kind $used_kinds {
        dict incr by_type [regsub {_[0-9]+$} $kind ""]
    }
}
set type_counts [lmap {kind count} [lsort -stride 2 $by_type] {list $kind $count}]
puts "spare groups: [dict size $groups], used spares $used_count[expr {$used_count ? ": [join $by_group {, }]" : ""}]"
puts "spare groups: used spares by type: [expr {$used_count ? [join $type_counts {, }] : "none"}]"

# every spare at its place in the reference placement, with its master and orientation
# A metal-only change moves no cell, so the release's placed DEF is the reference of a later revision's layout.
set reference [expr {[info exists ::env(SPARE_PLACES)] ? $::env(SPARE_PLACES) : "$build_dir/placed.def"}]
set places {}
set reference_units ""
if {[catch {open $reference} handle]} {
    lappend problems "no spare places, since $reference cannot be read"
} else {
    set inside 0
    set statement ""
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+([0-9]+)\s*;} $line -> reference_units
            set inside [regexp {^\s*COMPONENTS\s+[0-9]+\s*;} $line]
            continue
        }
        if {[regexp {^\s*END\s+COMPONENTS} $line]} {
            break
        }
        append statement " " $line
        if {[string first ";" $line] < 0} {
            continue
        }
        if {[string first "spare_" $statement] >= 0 && [regexp {^\s*-\s+(spare_\S+)\s} $statement -> name]} {
            set place {^\s*-\s+\S+\s+(\S+)\s.*\+\s*(?:FIXED|FIRM|PLACED|COVER)\s*\(\s*(-?[0-9]+)\s+(-?[0-9]+)\s*\)\s*(\S+)}
            if {![regexp $place $statement -> master x y orientation]} {
                error "floorplan: unparsed component in $reference: [string trim $statement]"
            }
            dict set places $name [list $master $x $y $orientation]
        }
        set statement ""
    }
    close $handle
    if {$reference_units eq ""} {
        lappend problems "$reference gives no distance units"
    } elseif {![dict size $places]} {
        lappend problems "$reference places no spare cell"
    }
}
set def_orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
set moved 0
set spares 0
if {$reference_units ne "" && [dict size $places]} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} {
            continue
        }
        incr spares
        if {![dict exists $places $name]} {
            incr moved
            lappend problems "$name is no spare cell of $reference"
            continue
        }
        lassign [dict get $places $name] master x y orientation
        lassign [$inst getLocation] inst_x inst_y
        set changes {}
        if {[[$inst getMaster] getName] ne $master} {
            lappend changes "is [[$inst getMaster] getName], not $master"
        }
        if {abs($inst_x / double($dbu) - $x / double($reference_units)) > 1e-4 ||
            abs($inst_y / double($dbu) - $y / double($reference_units)) > 1e-4} {
            lappend changes [format "stands at %.3f %.3f um, not %.3f %.3f" [microns $inst_x] [microns $inst_y] \
                [expr {$x / double($reference_units)}] [expr {$y / double($reference_units)}]]
        }
        if {![dict exists $def_orientations $orientation] ||
            [$inst getOrient] ne [dict get $def_orientations $orientation]} {
            lappend changes "is [$inst getOrient], not $orientation"
        }
        if {[llength $changes]} {
            incr moved
            lappend problems "$name [join $changes {, }]"
        }
    }
    foreach name [dict keys $places] {
        if {[$block findInst $name] eq "NULL"} {
            incr moved
            lappend problems "$name of $reference is missing"
        }
    }
    puts "spare groups: $spares cells against the places of $reference, $moved moved, changed or missing"
}

# every core_clk register within reach of a group that still holds an unused flip-flop
set far 0
set registers 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL" ||
        [string match spare_* [$inst getName]] || [root_of [$clock getNet]] ne "core_clk"} {
        continue
    }
    incr registers
    lassign [box_of $inst] rx0 ry0 rx1 ry1
    set x [expr {($rx0 + $rx1) / 2}]
    set y [expr {($ry0 + $ry1) / 2}]
    set nearest ""
    foreach box [dict values $reach_boxes] {
        lassign $box x0 y0 x1 y1
        set distance [expr {hypot(($x0 + $x1) / 2 - $x, ($y0 + $y1) / 2 - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    if {$nearest eq "" || $nearest > $spare_reach} {
        incr far
        if {$far <= 5} {
            lappend problems [format "%s is %s um from the nearest spare group with an unused flip-flop" \
                [$inst getName] [expr {$nearest eq "" ? "infinitely" : [format %.1f $nearest]}]]
        }
    }
}
if {$far > 5} {
    lappend problems "[expr {$far - 5}] more core_clk registers out of reach"
}
puts "spare groups: [dict size $reach_boxes] with an unused flip-flop, $registers core_clk registers, $far farther than\
    $spare_reach um from one"

# every register of the other clock domains within reach of an unused spare flip-flop on its own clock root
set domain_registers {}
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL" ||
        [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [box_of $inst] rx0 ry0 rx1 ry1
    dict lappend domain_registers [root_of [$clock getNet]] \
        [list [expr {($rx0 + $rx1) / 2}] [expr {($ry0 + $ry1) / 2}] $inst]
}
foreach {domain setting} $spare_domains {
    set root [lindex $setting 0]
    set flops [expr {[dict exists $unused_flops $root] ? [dict get $unused_flops $root] : {}}]
    set registers [expr {[dict exists $domain_registers $root] ? [dict get $domain_registers $root] : {}}]
    if {![llength $registers]} {
        lappend problems "no register is clocked from $root"
    }
    set far 0
    set worst 0.0
    foreach register $registers {
        lassign $register x y inst
        set nearest ""
        foreach flop $flops {
            set distance [expr {hypot([lindex $flop 0] - $x, [lindex $flop 1] - $y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne ""} {
            set worst [expr {max($worst, $nearest)}]
        }
        if {$nearest eq "" || $nearest > $spare_reach} {
            incr far
            if {$far <= 5} {
                lappend problems [format "%s is %s um from the nearest unused %s spare flip-flop" [$inst getName] \
                    [expr {$nearest eq "" ? "infinitely" : [format %.1f $nearest]}] $root]
            }
        }
    }
    if {$far > 5} {
        lappend problems "[expr {$far - 5}] more $root registers out of reach"
    }
    puts [format "spare groups: %s, %d unused spare flip-flops, %d registers, %d farther than %s um from one,\
        worst %s" $root [llength $flops] [llength $registers] $far $spare_reach \
        [expr {[llength $flops] ? [format "%.1f um" $worst] : "none in reach"}]]
}

# no group in or beside a crowded gcell of the routing stage's global route
set handle [open $::env(ROUTE_USAGE)]
set header [gets $handle]
if {![regexp {^gcell ([0-9.]+) columns ([0-9]+) rows ([0-9]+)} $header -> gcell columns rows]} {
    error "floorplan: no gcell grid in $::env(ROUTE_USAGE)"
}
set usage {}
while {[gets $handle line] >= 0} {
    if {![regexp {^([0-9]+) ([0-9]+) ([0-9.]+)$} $line -> i j ratio]} {
        error "floorplan: unparsed line in $::env(ROUTE_USAGE): $line"
    }
    dict set usage $i,$j $ratio
}
close $handle
set crowded 0
dict for {group box} $group_boxes {
    lassign $box x0 y0 x1 y1
    set worst 0.0
    for {set i [expr {int($x0 / $gcell) - 1}]} {$i <= int($x1 / $gcell) + 1} {incr i} {
        for {set j [expr {int($y0 / $gcell) - 1}]} {$j <= int($y1 / $gcell) + 1} {incr j} {
            if {[dict exists $usage $i,$j]} {
                set worst [expr {max($worst, [dict get $usage $i,$j])}]
            }
        }
    }
    if {$worst > $spare_usage} {
        incr crowded
        lappend problems [format "spare group %s at %.1f %.1f um stands in or beside a gcell at %.0f%% on met1 to met3" \
            $group $x0 $y0 [expr {100 * $worst}]]
    }
}
puts "spare groups: $crowded in or beside a gcell over [expr {round(100 * $spare_usage)}]% of met1 to met3"
verdict spares $problems

puts "floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
