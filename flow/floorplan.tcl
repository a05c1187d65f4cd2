source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design srch

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
make_tracks

# macros by kind and index
set block [ord::get_db_block]
foreach {kind query} $macro_kinds {
    lassign $query master_name pattern
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            set index 0
            regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
            lappend found [list $index $inst]
        }
    }
    set macros($kind) [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# macros in their tiers
set dbu [$block getDbUnitsPerMicron]
foreach tier $tiers {
    foreach item [lrange $tier 1 end] {
        lassign $item kind index orientation x y
        set inst [lindex $macros($kind) $index]
        if {$inst eq ""} {
            error "floorplan: no macro $kind $index"
        }
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
        puts "floorplan: [$inst getName] $orientation at $x $y"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
        error "floorplan: macro [$inst getName] has no place in the tiers"
    }
}

# soft blockages along each tier
lassign $core_area core_x0 core_y0 core_x1 core_y1
set tier_boxes {}
foreach tier $tiers {
    set boxes {}
    foreach item [lrange $tier 1 end] {
        lassign $item kind index
        set box [[lindex $macros($kind) $index] getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend tier_boxes $boxes
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        lassign $west - west_y0 x0 west_y1
        lassign $east x1 east_y0 - east_y1
        set y0 [expr {min($west_y0, $east_y0)}]
        set y1 [expr {max($west_y1, $east_y1)}]
        set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
        $blockage setSoft
    }
    lassign [lindex $boxes end] - y0 x0 y1
    set blockage [odb::dbBlockage_create $block $x0 $y0 [expr {round($core_x1 * $dbu)}] $y1]
    $blockage setSoft
}
lassign $tier_boxes tier1 tier2 tier3

# soft blockage between tiers 2 and 3
set x0 [lindex $tier3 0 0]
set x1 [lindex $tier3 end 2]
set y0 [tcl::mathfunc::max {*}[lmap box $tier3 {lindex $box 3}]]
set y1 [tcl::mathfunc::min {*}[lmap box $tier2 {lindex $box 1}]]
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$blockage setSoft

# density limit over channel A, so that it holds the registers at the macro ports and keeps room for their routes
set y0 [expr {[tcl::mathfunc::max {*}[lmap box $tier2 {lindex $box 3}]] / double($dbu)}]
set y1 [expr {[tcl::mathfunc::min {*}[lmap box $tier1 {lindex $box 1}]] / double($dbu)}]
create_blockage -region [list $core_x0 $y0 $core_x1 $y1] -max_density $channel_density

# taps around the macro halos
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $halo_x -halo_width_y $halo_y

# pin order and groups
set order {}
set groups 0
set fresh 1
set handle [open $pin_file]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
        set fresh 1
        continue
    }
    if {$fresh && [llength $order]} {
        incr groups
    }
    set fresh 0
    if {[regexp {^(\S+)\[([0-9]+):([0-9]+)\]$} $line -> name first last]} {
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend order [list $name\[$bit\] $groups]
        }
    } else {
        lappend order [list $line $groups]
    }
}
close $handle

# every port listed once
set ports [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set listed [lsort [lmap entry $order {lindex $entry 0}]]
if {$listed ne $ports} {
    set unlisted [lmap port $ports {if {$port in $listed} continue; set port}]
    set unknown [lmap port $listed {if {$port in $ports} continue; set port}]
    error "floorplan: $pin_file and the ports differ: unlisted $unlisted, unknown or twice $unknown"
}

# pins along the south edge
set layer [[[ord::get_db] getTech] findLayer $pin_layer]
set track_pitch [expr {[$layer getPitchX] / double($dbu)}]
set track_offset [expr {[$layer getOffsetX] / double($dbu)}]
set die_width [lindex $die_area 2]
set slots [expr {[llength $order] + $groups * $pin_gap_slots}]
set step [expr {($die_width - 2 * $pin_corner) / ($slots - 1)}]
set slot 0
set group 0
foreach entry $order {
    lassign $entry name in_group
    if {$in_group != $group} {
        incr slot $pin_gap_slots
        set group $in_group
    }
    set x [expr {$pin_corner + $slot * $step}]
    set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
    set y [expr {[lindex $pin_size 1] / 2.0}]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
    incr slot
}

write_db $build_dir/floorplan.odb
