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

# spare groups
# Each group is fixed before the timed placement, so that the placer spreads the logic around it. Groups go first on
# a grid over every area that holds core_clk registers, then wherever a register is still out of reach, then to each
# unit in proportion to its registers. The groups of the other clock domains follow, beside the units that their
# settings name and then wherever a register of the domain is out of reach of them. A group moves from its point to
# the place nearby with the fewest pins of the first placement, out of the gcells that the first placement's global
# route fills.
set spare_masters {}
foreach row $spare_rows {
    foreach {name master} $row {
        dict set spare_masters $name [[ord::get_db] findMaster sky130_fd_sc_hd__$master]
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_box [$block getCoreArea]

# clock net of each domain after its clock mux
set spare_clocks [list core core_clk]
foreach {domain setting} $spare_domains {
    lappend spare_clocks $domain [lindex $setting 0]
}
set spare_clock_nets {}
set spare_counts {}
foreach {domain port} $spare_clocks {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        if {[string match *mux2* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A0"} {
            dict set spare_clock_nets $domain [[[$iterm getInst] findITerm X] getNet]
        }
    }
    if {![dict exists $spare_clock_nets $domain]} {
        error "place: no clock mux on the $port port"
    }
    dict set spare_counts $domain 0
}

# rows
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# whether a point of the first placement, which is not legalized, lies on a row
proc on_row {x y} {
    set row_y [expr {[$::core_box yMin] + ($y - [$::core_box yMin]) / $::row_height * $::row_height}]
    if {![dict exists $::rows $row_y]} {
        return 0
    }
    foreach segment [dict get $::rows $row_y] {
        if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
            return 1
        }
    }
    return 0
}

# core_clk registers by unit
# The first placement is not legalized, and a register that it leaves over a macro counts at the nearest point of a
# row, where legalization will take it.
proc nearest_on_row {x y} {
    set nearest ""
    dict for {row_y segments} $::rows {
        if {$nearest ne "" && abs($row_y - $y) >= [lindex $nearest 0]} {
            continue
        }
        foreach segment $segments {
            lassign $segment s0 s1
            set row_x [expr {min(max($x, $s0), $s1 - 1)}]
            set distance [expr {hypot($row_x - $x, $row_y - $y)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $row_x $row_y]
            }
        }
    }
    lrange $nearest 1 2
}

proc core_registers {{units ""}} {
    set registers {}
    foreach inst [$::block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL" ||
            [string match spare_* [$inst getName]] || [root_of [$clock getNet]] ne "core_clk"} {
            continue
        }
        lassign [$inst getLocation] x y
        if {![on_row $x $y]} {
            lassign [nearest_on_row $x $y] x y
        }
        lappend registers [list $x $y]
        if {$units ne ""} {
            set name [string map {\\ {}} [$inst getName]]
            set unit [expr {[string first . $name] > 0 ? [regsub {\[.*} [lindex [split $name .] 0] {}] : "top level"}]
            dict lappend ::$units $unit [list $x $y]
        }
    }
    return $registers
}
set unit_registers {}
set registers [core_registers unit_registers]

# what is fixed in the rows or blocked over them
set occupied {}
set blocked {}
proc occupy {x0 y0 x1 y1 {map occupied}} {
    foreach y [dict keys $::rows] {
        if {$y < $y1 && $y + $::row_height > $y0} {
            dict lappend ::$map $y [list $x0 $x1]
        }
    }
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        set box [$blockage getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax] blocked
    }
}

# usage of the first placement's global route, by gcell on met1 to met3
# A group keeps out of the gcells that this route already fills, since the routing stage's global route has its
# crowded places in the same rows and channel mouths. The route runs in a session of its own, since with global
# routes in memory the timed placement and its repair read other parasitics and added 2,800 buffers.
write_db $build_dir/first_placement.odb
exec {*}$::env(FIRST_ROUTER) -log $build_dir/first_route.log flow/first_route.tcl >& /dev/null
exec python3 scripts/route_usage.py --def $build_dir/first_placement.def --tech-lef $tech_lef \
    {*}[concat {*}[lmap lef $macro_lefs {list --macro-lef $lef}]] --segments $build_dir/first_segments.txt \
    --settings flow/settings.tcl --report $build_dir/first_congestion.rpt --output $build_dir/first_usage.txt
set handle [open $build_dir/first_usage.txt]
if {![regexp {^gcell ([0-9.]+) } [gets $handle] -> gcell]} {
    error "place: no gcell grid in $build_dir/first_usage.txt"
}
set gcell [expr {round($gcell * $dbu)}]
set first_usage {}
while {[gets $handle line] >= 0} {
    lassign $line i j ratio
    dict set first_usage $i,$j $ratio
}
close $handle

proc crowded {x0 y0 x1 y1} {
    for {set i [expr {$x0 / $::gcell - 1}]} {$i <= $x1 / $::gcell + 1} {incr i} {
        for {set j [expr {$y0 / $::gcell - 1}]} {$j <= $y1 / $::gcell + 1} {incr j} {
            if {[dict exists $::first_usage $i,$j] && [dict get $::first_usage $i,$j] > $::spare_usage_first} {
                return 1
            }
        }
    }
    return 0
}

# pins of the first placement in bins
set bin [expr {round(10.0 * $dbu)}]
set pins {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lassign [$inst getLocation] x y
        dict incr pins [expr {$x / $bin}],[expr {$y / $bin}] [llength [$inst getITerms]]
    }
}
proc pins_near {x0 y0 x1 y1} {
    set count 0
    for {set i [expr {$x0 / $::bin - 1}]} {$i <= $x1 / $::bin + 1} {incr i} {
        for {set j [expr {$y0 / $::bin - 1}]} {$j <= $y1 / $::bin + 1} {incr j} {
            if {[dict exists $::pins $i,$j]} {
                incr count [dict get $::pins $i,$j]
            }
        }
    }
    return $count
}

# first free x from x on, in the row at y, for a cell of the width
# The channels that soft blockages keep free take a group only where a register has no other group in reach.
set spare_in_channels 0
proc free_x {y x width} {
    set x [expr {int(ceil(double($x) / $::site_width)) * $::site_width}]
    set blocked {}
    if {[dict exists $::occupied $y]} {
        set blocked [dict get $::occupied $y]
    }
    if {!$::spare_in_channels && [dict exists $::blocked $y]} {
        lappend blocked {*}[dict get $::blocked $y]
    }
    for {set tries 0} {$tries < 100} {incr tries} {
        set moved 0
        foreach interval $blocked {
            lassign $interval b0 b1
            if {$x < $b1 && $x + $width > $b0} {
                set x [expr {int(ceil(double($b1) / $::site_width)) * $::site_width}]
                set moved 1
            }
        }
        if {$moved} {
            continue
        }
        set next ""
        foreach segment [dict get $::rows $y] {
            lassign $segment s0 s1
            if {$x >= $s0 && $x + $width <= $s1} {
                return $x
            }
            if {$s0 > $x && ($next eq "" || $s0 < $next)} {
                set next $s0
            }
        }
        if {$next eq ""} {
            return ""
        }
        set x [expr {int(ceil(double($next) / $::site_width)) * $::site_width}]
    }
    return ""
}

# places of a group's cells with its lower row at y, from x on, or empty where it does not fit in a compact form
proc group_layout {x y {rows spare_rows}} {
    set places {}
    set row_y $y
    foreach row [set ::$rows] {
        if {![dict exists $::rows $row_y]} {
            return ""
        }
        set start $x
        set first ""
        foreach {name master} $row {
            set width [[dict get $::spare_masters $name] getWidth]
            set pad [expr {$master eq "conb_1" ? $::site_width : 0}]
            set cell_x [free_x $row_y $start [expr {$width + 2 * $pad}]]
            if {$cell_x eq ""} {
                return ""
            }
            if {$first eq ""} {
                set first $cell_x
            }
            if {$cell_x + $width - $first > 40 * $::dbu || $first - $x > 40 * $::dbu} {
                return ""
            }
            lappend places $name [expr {$cell_x + $pad}] $row_y
            set start [expr {$cell_x + $width + 2 * $pad}]
        }
        incr row_y $::row_height
    }
    return $places
}

proc group_box {places} {
    set xs {}
    set ys {}
    foreach {name x y} $places {
        lappend xs $x [expr {$x + [[dict get $::spare_masters $name] getWidth]}]
        lappend ys $y [expr {$y + $::row_height}]
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# the least crowded place for a group within the search distance of x y, away from the other groups
set spare_points {}
proc spare_place {x y search} {
    set step [expr {round($::spare_search * $::dbu / 2)}]
    set reach [expr {int(round($search / ($::spare_search / 2)))}]
    set best ""
    set lowest [expr {[$::core_box yMin] + round($::spare_edge * $::dbu)}]
    set row_ys [lsort -integer [dict keys $::rows]]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
        for {set dy -$reach} {$dy <= $reach} {incr dy} {
            set cx [expr {$x + $dx * $step}]
            set cy [expr {$y + $dy * $step}]
            set row_y ""
            foreach candidate $row_ys {
                if {$candidate >= $lowest && ($row_y eq "" || abs($candidate - $cy) < abs($row_y - $cy))} {
                    set row_y $candidate
                }
            }
            set places [group_layout [expr {$cx - 14 * $::dbu}] $row_y]
            if {$places eq "" && $::spare_in_channels} {
                set places [group_layout [expr {$cx - 7 * $::dbu}] $row_y spare_rows_narrow]
            }
            if {$places eq ""} {
                continue
            }
            lassign [group_box $places] x0 y0 x1 y1
            if {[crowded $x0 $y0 $x1 $y1]} {
                continue
            }
            set center_x [expr {($x0 + $x1) / 2}]
            set center_y [expr {($y0 + $y1) / 2}]
            set near 0
            foreach point $::spare_points {
                if {hypot([lindex $point 0] - $center_x, [lindex $point 1] - $center_y) < $::spare_spacing * $::dbu} {
                    set near 1
                }
            }
            if {$near} {
                continue
            }
            set score [expr {[pins_near $x0 $y0 $x1 $y1] + 5 * hypot($dx, $dy)}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $places $center_x $center_y]
            }
        }
    }
    return $best
}

# a group near x y, or none where no room lies within reach, unless it may go far
proc spare_group {x y {far 0} {domain core}} {
    set search $::spare_search
    set best ""
    set steps [list 0 $search 0 [expr {2 * $search}] 1 $search 1 [expr {2 * $search}] 0 [expr {4 * $search}] \
        1 [expr {4 * $search}]]
    if {$far} {
        lappend steps 0 [expr {8 * $search}] 0 [expr {16 * $search}]
    }
    foreach {channels search} $steps {
        set ::spare_in_channels $channels
        set best [spare_place $x $y $search]
        if {$best ne ""} {
            break
        }
    }
    set ::spare_in_channels 0
    if {$best ne "" && ($channels || $search > 4 * $::spare_search)} {
        puts "place: spare group [llength $::spare_points] [expr {$channels ? "in a channel" : "up to $search um"}] from\
            [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
    }
    if {$best eq "" && $far} {
        error "place: no room for a spare group near [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
    }
    if {$best eq ""} {
        puts "place: no room for a spare group within [expr {4 * $::spare_search}] um of [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
        return {}
    }
    lassign $best - places center_x center_y
    set index [dict get $::spare_counts $domain]
    set group [expr {$domain eq "core" ? [format spare_g%02d $index] : "spare_${domain}_g$index"}]
    dict incr ::spare_counts $domain
    lappend ::spare_points [list $center_x $center_y $domain]

    # the group's tie drives every input, low but for the flops' clear and preset
    set tie [odb::dbInst_create $::block [dict get $::spare_masters tie] ${group}_tie]
    set low [odb::dbNet_create $::block ${group}_low]
    set high [odb::dbNet_create $::block ${group}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    foreach {name cell_x cell_y} $places {
        if {$name eq "tie"} {
            set inst $tie
        } else {
            set inst [odb::dbInst_create $::block [dict get $::spare_masters $name] ${group}_$name]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                switch [[$iterm getMTerm] getName] {
                    CLK {$iterm connect [dict get $::spare_clock_nets $domain]}
                    RESET_B -
                    SET_B {$iterm connect $high}
                    default {$iterm connect $low}
                }
            }
        }
        foreach segment [dict get $::rows $cell_y] {
            lassign $segment s0 s1 orient
            if {$cell_x >= $s0 && $cell_x < $s1} {
                $inst setOrient $orient
            }
        }
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    list $center_x $center_y
}

# centroid of points, each {object x y}
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# the register on a row nearest the centroid of the registers, since the centroid itself may lie on a macro
proc centroid_of {points} {
    lassign [centroid [lmap point $points {list {} {*}$point}]] x y
    set nearest ""
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
        if {($nearest eq "" || $distance < [lindex $nearest 0]) && [on_row {*}$point]} {
            set nearest [list $distance {*}$point]
        }
    }
    lrange $nearest 1 2
}

proc out_of_reach {points reach {domain core}} {
    set far {}
    foreach point $points {
        lassign $point x y
        set near 0
        foreach group $::spare_points {
            if {[lindex $group 2] eq $domain && hypot([lindex $group 0] - $x, [lindex $group 1] - $y) <= $reach} {
                set near 1
                break
            }
        }
        if {!$near} {
            lappend far $point
        }
    }
    return $far
}

# first grid
set pitch [expr {round($spare_grid * $dbu)}]
set cells {}
foreach point $registers {
    lassign $point x y
    dict lappend cells [expr {($x - [$core_box xMin]) / $pitch}],[expr {($y - [$core_box yMin]) / $pitch}] $point
}
foreach key [lsort -dictionary [dict keys $cells]] {
    set point [centroid_of [dict get $cells $key]]
    if {[llength $point]} {
        spare_group {*}$point
    }
}
set on_grid [llength $spare_points]

# registers still out of reach, with margin for the timed placement to move them
proc reach_pass {registers {domain core}} {
    set added 0
    set reach [expr {0.9 * $::spare_reach * $::dbu}]
    set off_rows {}
    for {set far [out_of_reach $registers $reach $domain]} {[llength $far]} \
        {set far [out_of_reach $far $reach $domain]} {
        lassign [lindex $far 0] x y
        set cluster {}
        set others {}
        foreach point $far {
            if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach / 2} {
                lappend cluster $point
            } else {
                lappend others $point
            }
        }
        set point [centroid_of $cluster]
        if {[llength $point]} {
            set center [spare_group {*}$point 0 $domain]
            if {[llength $center]} {
                incr added
                if {hypot([lindex $center 0] - $x, [lindex $center 1] - $y) <= $reach} {
                    continue
                }
            }
        }
        lappend off_rows {*}$cluster
        set far $others
    }
    if {[llength $off_rows]} {
        puts "place: [llength $off_rows] [dict get $::spare_clocks $domain] registers left out of the reach of a group"
    }
    return $added
}
reach_pass $registers
set for_reach [expr {[llength $spare_points] - $on_grid}]

# the rest by each unit's registers, largest remainder first
set rest [expr {$spare_groups - [llength $spare_points]}]
set shares {}
set given 0
set remainders {}
foreach unit [dict keys $unit_registers] {
    set exact [expr {double($rest) * [llength [dict get $unit_registers $unit]] / [llength $registers]}]
    dict set shares $unit [expr {int($exact)}]
    incr given [expr {int($exact)}]
    lappend remainders [list $unit [expr {$exact - int($exact)}]]
}
foreach item [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$rest - $given - 1}]] {
    dict incr shares [lindex $item 0]
}
foreach unit [lsort [dict keys $shares]] {
    set share [dict get $shares $unit]
    if {$share < 1} {
        continue
    }
    set members [lsort -integer -index 0 [dict get $unit_registers $unit]]
    for {set part 0} {$part < $share} {incr part} {
        set first [expr {$part * [llength $members] / $share}]
        set last [expr {($part + 1) * [llength $members] / $share - 1}]
        spare_group {*}[centroid_of [lrange $members $first $last]] 1
    }
    puts "place: $share spare groups for $unit, [llength $members] core_clk registers"
}
puts "place: [llength $spare_points] spare groups, $on_grid on the $spare_grid um grid, $for_reach for registers out\
    of reach, [expr {[llength $spare_points] - $on_grid - $for_reach}] by unit"

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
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

# registers that stand beside the reset pins once the timed placement is done, at their place there
set reset_ports {core_rst_n lane0_rst_n lane1_rst_n lane2_rst_n lane3_rst_n}
set pin_registers {}
foreach port $reset_ports {
    set bterm [$block findBTerm $port]
    set pin_box [$bterm getBBox]
    set pin_point [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$core_box yMin] + 2 * $row_height}]]
    foreach inst [reached_cells [$bterm getNet]] {
        dict set pin_registers [$inst getName] $pin_point
    }
}

# registers of a clock root, or those of it whose names begin with the prefix
proc domain_registers {root {prefix ""}} {
    set registers {}
    foreach inst [$::block getInsts] {
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [$clock getNet] eq "NULL" ||
            [string match spare_* [$inst getName]] || [root_of [$clock getNet]] ne $root} {
            continue
        }
        if {$prefix ne "" && [string first $prefix [string map {\\ {}} [$inst getName]]] != 0} {
            continue
        }
        if {[dict exists $::pin_registers [$inst getName]]} {
            lappend registers [dict get $::pin_registers [$inst getName]]
            continue
        }
        lassign [$inst getLocation] x y
        if {![on_row $x $y]} {
            lassign [nearest_on_row $x $y] x y
        }
        lappend registers [list $x $y]
    }
    return $registers
}

# groups of the other clock domains
foreach {domain setting} $spare_domains {
    lassign $setting port prefixes
    foreach prefix $prefixes {
        set members [domain_registers $port $prefix]
        if {![llength $members]} {
            error "place: no $port register in $prefix"
        }
        spare_group {*}[centroid_of $members] 0 $domain
    }
    set beside [dict get $spare_counts $domain]
    set added [reach_pass [domain_registers $port] $domain]
    puts "place: [dict get $spare_counts $domain] spare groups for $port, $beside beside [join $prefixes { and }],\
        $added for registers out of reach"
}

# timed placement with the chains
# Registers that it carries out of the groups' reach get groups of their own, and it runs again with those fixed.
proc late_reach_pass {} {
    set added [list core_clk [reach_pass [core_registers]]]
    foreach {domain setting} $::spare_domains {
        lappend added [lindex $setting 0] [reach_pass [domain_registers [lindex $setting 0]] $domain]
    }
    return $added
}

proc added_groups {added} {
    set count [tcl::mathop::+ {*}[dict values $added]]
    set roots [lmap {root groups} $added {expr {$groups ? "$groups of $root" : [continue]}}]
    expr {$count ? "$count spare groups ([join $roots {, }])" : ""}
}
global_placement -timing_driven -routability_driven -routability_target_rc_metric $routing_target -density $place_density
set late [added_groups [late_reach_pass]]
if {$late ne ""} {
    puts "place: $late for registers that the timed placement carried out of reach, placed again"
    global_placement -timing_driven -routability_driven -routability_target_rc_metric $routing_target -density $place_density

    # The lane input registers lie anywhere along their nets from the pins in the west to the receivers in the east,
    # and the second placement moves them again. Groups for those out of reach go in without a third placement, and
    # legalization makes room for them.
    set last [added_groups [late_reach_pass]]
    if {$last ne ""} {
        puts "place: $last for registers that the second timed placement carried out of reach"
    }
}
set counts [lmap {domain count} $spare_counts {list $domain $count}]
puts "place: [llength $spare_points] spare groups in all, [join $counts {, }]"

# the flops stay free for the tree builder
set spare_logic {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
        lappend spare_logic [$inst getName]
    }
}
set_dont_touch [get_cells $spare_logic]
set_dont_touch [get_nets spare_*]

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

set row_height [[$first_row getSite] getHeight]
foreach port $reset_ports {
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
