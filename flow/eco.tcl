source flow/settings.tcl
read_db $build_dir/route.odb
set block [ord::get_db_block]

# parasitics
# The kit's RC rules of each corner, as the sign-off extraction takes them: the maximum for the slow corner and the
# minimum for the fast one. The platform's rules of the earlier stages read the test-mode select net at 0.34 pF, where
# the maximum rules read 0.48 pF.
# The layout goes out as DEF to OpenROAD's extractor (flow/extract.tcl), as sign-off extracts it. The router's own
# extraction reads short nets about a quarter heavier than sign-off does, and put one accumulator path 0.48 ns behind.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc extract_corners {} {
    write_def $::build_dir/eco_rc.def
    set runs {}
    foreach {name rules} {slow max fast min} {
        lappend runs $::rc_rules_dir/rules.openrcx.sky130A.$rules.calibre $::build_dir/eco_$name.spef
    }
    set ::env(RC_LAYOUT) $::build_dir/eco_rc.def
    set ::env(RC_RUNS) $runs
    if {[catch {exec {*}$::env(RC_EXTRACTOR) flow/extract.tcl >& $::build_dir/eco_rc.log}]} {
        error "eco: extraction failed, see $::build_dir/eco_rc.log"
    }
    foreach name {slow fast} {
        read_spef -name $name $::build_dir/eco_$name.spef
    }
}
extract_corners

# scenes
# Each mode is read with the one corner that binds the checks below: func at the slow corner for the crossing bounds
# and slew, shift and capture at the fast corner for hold. A mode's port budgets then come from that corner's clock
# arrivals alone, as in sign-off.
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set eco_scenes [list func ss_100C_1v60 slow $func_sdc shift ff_n40C_1v95 fast constraints/shift.sdc \
    capture ff_n40C_1v95 fast constraints/capture.sdc]
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_liberty $library_dir/sky130_fd_sc_hd__$corner.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
set ::clock_tree_built 1
foreach {mode corner spef sdc} $eco_scenes {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty [concat $library_dir/sky130_fd_sc_hd__$corner.lib $macro_libs] \
        -spef $spef
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
}
set_mode func
set slow_scene func_ss_100C_1v60
set fast_scenes {shift_ff_n40C_1v95 capture_ff_n40C_1v95}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# margins
set hold_margin 0.1
set setup_margin 0.1
set slew_target 0.9
# repair of those nets aims lower, since the sign-off extraction read the branch that it laid to hclk's mux at
# 1.016 ns, where this one reads under 0.9 ns
set slew_margin 25
set slew_wire_length 400

# worst slack at a pin over the scenes; a pin without a timed path stops the stage
proc slack_at {pin kind scenes} {
    set ends [find_timing_paths -path_delay $kind -scenes $scenes -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "eco: no $kind path to [get_full_name $pin] in $scenes"
    }
    set worst 1e9
    foreach end $ends {
        set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
    }
    return $worst
}

# hold cells on crossings
# Hold repair for shift and capture puts delay cells on the crossings into synchronizer first stages, whose paths the
# functional mode bounds (6.0 ns from a reset port, a 1.0 ns spread over a Gray pointer's bits). Each chain of hold
# cells that feeds such a stage alone takes the least delay that keeps hold at the fast corner with the margin, from
# masters no wider than the cell it replaces, so that no cell moves. The chain runs back from the stage through
# single-input cells on nets of one load.
set delay_masters {
    sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__dlygate4sd1_1
    sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__clkdlybuf4s25_1
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__dlygate4sd3_1
}
set db [ord::get_db]
proc width_of {master_name} {
    [$::db findMaster $master_name] getWidth
}
proc hold_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getITerms]] == 2 && ![llength [$net getBTerms]]} {
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set inputs {}
        foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
                lappend inputs $input
            }
        }
        if {[llength $inputs] != 1} {
            break
        }
        if {[string match hold* [$driver getName]] && [[$driver getMaster] getName] in $::delay_masters} {
            set chain [linsert $chain 0 $driver]
        }
        set net [[lindex $inputs 0] getNet]
    }
    return $chain
}
proc choices {chain} {
    set combos {{}}
    foreach inst $chain {
        set width [[$inst getMaster] getWidth]
        set next {}
        foreach combo $combos {
            foreach master $::delay_masters {
                if {[width_of $master] <= $width} {
                    lappend next [concat $combo $master]
                }
            }
        }
        set combos $next
    }
    return $combos
}
proc apply {chain combo} {
    foreach inst $chain master $combo {
        if {[[$inst getMaster] getName] ne $master} {
            $inst swapMaster [$::db findMaster $master]
        }
    }
}

# the design before the changes: each cell's master and each net's pin count
proc snapshot {} {
    set cells {}
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    set nets {}
    foreach net [$::block getNets] {
        dict set nets [$net getName] [llength [$net getITerms]]
    }
    list $cells $nets
}
lassign [snapshot] cells_before nets_before
global_route -start_incremental

set resized 0
set chains 0
set first_stages {}
foreach inst [$block getInsts] {
    if {![regexp $sync_first_stage [$inst getName]] || [set d [$inst findITerm D]] eq "NULL"} {
        continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == D"]
    # stages whose input is tied, such as the first stage of a reset synchronizer, have no path
    if {![llength [find_timing_paths -path_delay max -scenes $slow_scene -to $pin]]} {
        continue
    }
    lappend first_stages $inst $pin
    if {[set chain [hold_chain $d]] eq ""} {
        continue
    }
    incr chains
    set before [lmap cell $chain {[$cell getMaster] getName}]
    set before_setup [slack_at $pin max $slow_scene]
    set before_hold [slack_at $pin min $fast_scenes]
    set best {}
    foreach combo [choices $chain] {
        apply $chain $combo
        set setup [slack_at $pin max $slow_scene]
        set hold [slack_at $pin min $fast_scenes]
        set key [list [expr {$hold >= $hold_margin}] [expr {$hold >= $hold_margin ? $setup : $hold}]]
        if {$best eq "" || [lindex $key 0] > [lindex $best 0] ||
            ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] > [lindex $best 1])} {
            set best [concat $key [list $combo $setup $hold]]
        }
    }
    lassign $best - - combo setup hold
    apply $chain $combo
    if {$combo ne $before} {
        incr resized [llength $chain]
    }
    puts [format "eco: %s: %s to %s, setup %.3f to %.3f ns, hold %.3f to %.3f ns" [$inst getName] \
        [join [lmap name $before {string map {sky130_fd_sc_hd__ {}} $name}] +] \
        [join [lmap name $combo {string map {sky130_fd_sc_hd__ {}} $name}] +] $before_setup $setup $before_hold $hold]
    if {$setup < $setup_margin} {
        puts "eco: [$inst getName] keeps [format %.3f $setup] ns of setup, under the margin of $setup_margin ns"
    }
}
puts "eco: $resized hold cells resized on $chains crossing chains"

# setup
# Setup repair on the paths that miss the margin at the slow corner, the crossings' chains resized above included.
hook_eco_setup_repair $setup_margin

# branch points on crossings
# A crossing whose stage still misses the setup margin, or another end of a reset port's bounded paths that does,
# takes its branch off the nearest earlier net of the buffer chain that feeds it where it meets the margin, while
# hold at the fast corner keeps its margin: the core reset reaches hclk's synchronizer at the end of a chain of four
# buffers that repair laid for the core's own synchronizer. An end that no hold path reaches, such as the test input
# of the core reset's bypass mux, which shift and capture time through, is held to the worst hold slack of the fast
# scenes, or to what that was where it is under the margin.
proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}
}
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc hold_at {pin} {
    if {[llength [find_timing_paths -path_delay min -scenes $::fast_scenes -to $pin]]} {
        return [slack_at $pin min $::fast_scenes]
    }
    tcl::mathfunc::min {*}[lmap scene [sta::scenes] {
        if {[$scene name] ni $::fast_scenes} continue
        sta::time_sta_ui [sta::worst_slack_scene $scene min]
    }]
}
set targets {}
foreach {inst pin} $first_stages {
    if {[slack_at $pin max $slow_scene] < $setup_margin} {
        dict set targets [get_full_name $pin] [list [$inst findITerm D] $pin]
    }
}
foreach end [find_timing_paths -path_delay max -scenes $slow_scene -from [get_ports {core_rst_n lane*_rst_n}] \
        -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set pin [$end pin]
    dict set targets [get_full_name $pin] [list [sta::sta_to_db_pin $pin] $pin]
}
set moved 0
foreach {name target} $targets {
    lassign $target branch pin
    set net [$branch getNet]
    while {[llength [$net getITerms]] == 2 && ![llength [$net getBTerms]] && [set driver [net_driver $net]] ne "" &&
           [set input [single_input $driver]] ne ""} {
        set branch $input
        set net [$input getNet]
    }
    set shared $net
    set taps {}
    while {[set driver [net_driver $net]] ne "" &&
           [regexp {__(buf|bufbuf|clkbuf)_[0-9]+$} [[$driver getMaster] getName]] &&
           [set input [single_input $driver]] ne ""} {
        set net [$input getNet]
        lappend taps $net
    }
    set before_setup [slack_at $pin max $slow_scene]
    set before_hold [hold_at $pin]
    set floor [expr {min($hold_margin, $before_hold)}]
    set held_before [expr {$before_hold >= $floor}]
    set best [list $held_before [expr {$held_before ? $before_setup : $before_hold}] $shared $before_setup $before_hold]
    foreach tap $taps {
        $branch disconnect
        $branch connect $tap
        set setup [slack_at $pin max $slow_scene]
        set hold [hold_at $pin]
        set key [list [expr {$hold >= $floor}] [expr {$hold >= $floor ? $setup : $hold}]]
        if {[lindex $key 0] > [lindex $best 0] ||
            ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] > [lindex $best 1])} {
            set best [concat $key [list $tap $setup $hold]]
        }
        if {$hold >= $floor && $setup >= $setup_margin} {
            break
        }
    }
    lassign $best - - tap setup hold
    $branch disconnect
    $branch connect $tap
    if {$tap ne $shared} {
        incr moved
    }
    puts [format "eco: %s: branch at %s from net %s to %s, setup %.3f to %.3f ns, hold %.3f to %.3f ns" $name \
        [[$branch getInst] getName] [$shared getName] [$tap getName] $before_setup $setup $before_hold $hold]
}
puts "eco: $moved crossing branches moved"

# Gray pointer spread
# Where the bits of a Gray pointer reach their first stages more than spread_target apart at the slow corner, the
# cells on the latest bit's path up from its Gray register are sized up in turn, each to the drive that brings that
# bit earliest, as long as hold at the fast corner and the slow corner's worst setup keep their floors. Only sizes that
# fit where the cell stands count, since legalization moved a larger buffer 350 um and its branch came out slower.
# Repair had left an inverter of the smallest drive on a long branch of such a path.
set spread_target 0.8
proc arrival_at {pin} {
    set worst -1e9
    foreach end [find_timing_paths -path_delay max -scenes $::slow_scene -to $pin -group_path_count 1 \
            -endpoint_path_count 1] {
        set worst [expr {max($worst, [sta::time_sta_ui [$end data_arrival_time]])}]
    }
    return $worst
}
proc setup_worst {} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $::slow_scene} {
            return [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        }
    }
}
proc drive_masters {master} {
    if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_([0-9]+)$} $master -> base drive]} {
        return {}
    }
    set found {}
    foreach lib [$::db getLibs] {
        foreach other [$lib getMasters] {
            if {[regexp "^${base}_(\\d+)\$" [$other getName] -> size] && $size > $drive} {
                lappend found [list $size [$other getName]]
            }
        }
    }
    lmap item [lsort -integer -index 0 $found] {lindex $item 1}
}
# cells by row, for sizes that fit where a cell stands
set row_cells {}
foreach other [$block getInsts] {
    lassign [$other getLocation] x y
    dict lappend row_cells $y $other
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc fit_location {inst master_name} {
    set width [[$::db findMaster $master_name] getWidth]
    lassign [$inst getLocation] x y
    set old_width [[$inst getMaster] getWidth]
    set core [$::block getCoreArea]
    set left [expr {$x - (($width - $old_width) / 2 / $::site_width) * $::site_width}]
    foreach start [list $x [expr {$x + $old_width - $width}] $left] {
        if {$start < [$core xMin] || $start + $width > [$core xMax]} {
            continue
        }
        set free 1
        foreach other [dict get $::row_cells $y] {
            if {$other eq $inst} {
                continue
            }
            set box [$other getBBox]
            if {[$box xMin] < $start + $width && [$box xMax] > $start && [$box yMin] < $y + 1} {
                set free 0
                break
            }
        }
        if {$free} {
            return [list $start $y]
        }
    }
    return ""
}
set pointers {}
foreach {inst pin} $first_stages {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^(.*\.g_[a-z_]+_sync)\[([0-9]+)\]\.u_sync\.stage\[0\]} $name -> pointer bit]} {
        dict lappend pointers $pointer [list $inst $pin]
    }
}
set sized 0
dict for {pointer stages} $pointers {
    set arrivals [lmap stage $stages {arrival_at [lindex $stage 1]}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    if {$spread <= $spread_target} {
        continue
    }
    set latest [lindex $stages [lsearch -exact $arrivals [tcl::mathfunc::max {*}$arrivals]]]
    lassign $latest inst pin
    set before $spread
    set floor_setup [expr {min($setup_margin, [setup_worst])}]
    set floor_hold [expr {min($hold_margin, [hold_at $pin])}]
    set path [[lindex [find_timing_paths -path_delay max -scenes $slow_scene -to $pin] 0] path]
    set cells {}
    foreach path_pin [$path pins] {
        set owner [get_cells -quiet -of_objects $path_pin]
        if {![llength $owner] || [set cell [sta::sta_to_db_inst $owner]] eq "NULL"} {
            continue
        }
        if {$cell eq $inst} {
            continue
        }
        # the path runs back from the stage; the Gray register ends it, ahead of its clock tree
        if {[[$cell getMaster] isSequential]} {
            break
        }
        if {$cell ni $cells} {
            lappend cells $cell
        }
    }
    foreach cell $cells {
        set original [[$cell getMaster] getName]
        set origin [$cell getLocation]
        set best [list $original $origin]
        set best_arrival [arrival_at $pin]
        foreach master [drive_masters $original] {
            if {[set place [fit_location $cell $master]] eq ""} {
                continue
            }
            $cell swapMaster [$db findMaster $master]
            $cell setLocation {*}$place
            set arrival [arrival_at $pin]
            if {$arrival < $best_arrival - 0.005 && [hold_at $pin] >= $floor_hold && [setup_worst] >= $floor_setup} {
                set best [list $master $place]
                set best_arrival $arrival
            }
            $cell swapMaster [$db findMaster $original]
            $cell setLocation {*}$origin
        }
        lassign $best master place
        $cell swapMaster [$db findMaster $master]
        $cell setLocation {*}$place
        if {$master ne $original} {
            incr sized
        }
    }
    set arrivals [lmap stage $stages {arrival_at [lindex $stage 1]}]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    puts [format "eco: %s spread %.3f to %.3f ns at the slow corner" $pointer $before $spread]
}
puts "eco: $sized cells sized up on Gray pointer paths"

# slew
# The tool's slew repair, to the target above, on the nets that break it and on no other. Sign-off times slew on nets
# that a mode holds constant too, such as the test-mode select net, so the ports under case analysis in func are freed
# for this step.
set case_ports [get_ports {test_mode scan_en}]
unset_case_analysis $case_ports
set_max_transition $slew_target [current_design]
with_output_to_variable report {report_check_types -max_slew -violators -scenes $slow_scene}
set slow_nets {}
foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
        set pin [get_pins [string map {[ \\[ ] \\]} $name]]
        dict set slow_nets [get_full_name [get_nets -of_objects $pin]] 1
    } elseif {[regexp {VIOLATED} $line]} {
        error "eco: unread line of the slew report: $line"
    }
}
puts "eco: [dict size $slow_nets] nets over $slew_target ns of slew at the slow corner:\
    [join [dict keys $slow_nets] { }]"
set held_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && ![dict exists $slow_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
if {[dict size $slow_nets]} {
    hook_repair_slew_case_ports $slew_margin $slew_wire_length
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
set_case_analysis 0 $case_ports

# changed nets: those of new, resized and moved cells, and those whose pins changed
lassign [snapshot] cells_after nets_after
set changed_nets {}
set added 0
set resized_cells 0
dict for {name entry} $cells_after {
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $entry} {
        continue
    }
    incr [expr {[dict exists $cells_before $name] ? "resized_cells" : "added"}]
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
            dict set changed_nets [[$iterm getNet] getName] 1
        }
    }
}
set removed [expr {[dict size $cells_before] + $added - [dict size $cells_after]}]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] != $pins} {
        dict set changed_nets $name 1
    }
}
puts "eco: $added cells added, $resized_cells resized or moved and $removed removed,\
    [dict size $changed_nets] nets changed"

# legal places for new cells, the others held
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name] &&
        [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# wiring of every changed net routed again
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer met1 -top_routing_layer met5 -output_drc $build_dir/eco_drc.rpt
puts "eco: [dict size $changed_nets] nets routed again, [hook_wiring_faults] wiring faults,\
    [check_antennas] antenna violations"

# timing after the changes
extract_corners
foreach scene [sta::scenes] {
    set kind [expr {[$scene name] eq $slow_scene ? "max" : "min"}]
    puts [format "eco: %s %s worst slack %.3f ns" [$scene name] [expr {$kind eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $kind]]]
}
unset_case_analysis $case_ports
report_check_types -max_slew -violators -scenes $slow_scene
set_case_analysis 0 $case_ports

write_db $build_dir/eco.odb
