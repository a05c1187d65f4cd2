source flow/settings.tcl

# limits in ns, a clock taking the first insertion entry that matches its name
# scan_clk has the core clock's limit, since it drives the core tree too
set insertion_limits {core_clk 4.5 scan_clk 4.5 * 3.5}
set skew_limit 0.6
if {[info exists ::env(CLOCK_INSERTION_NS)] && $::env(CLOCK_INSERTION_NS) ne ""} {
    set insertion_limits $::env(CLOCK_INSERTION_NS)
}
if {[info exists ::env(CLOCK_SKEW_NS)] && $::env(CLOCK_SKEW_NS) ne ""} {
    set skew_limit $::env(CLOCK_SKEW_NS)
}
set layout_db [expr {[info exists ::env(FINAL_ODB)] ? $::env(FINAL_ODB) : "$build_dir/final.odb"}]
set parasitics [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "$build_dir/final.spef"}]
set report_file $build_dir/clock_report.txt
file delete $report_file

set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes {func constraints/func.sdc shift constraints/shift.sdc capture constraints/capture.sdc}

foreach corner $corners {
    read_liberty $library_dir/sky130_fd_sc_hd__$corner.lib
}
# the SRAMs have a typical view only, used at every corner
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $layout_db

# one scene for each mode and corner
set ::clock_tree_built 1
foreach {mode sdc} $modes {
    set_mode $mode
    foreach corner $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $library_dir/sky130_fd_sc_hd__$corner.lib $macro_libs]
    }
    read_sdc -mode $mode $sdc
}
source $platform_dir/setRC.tcl
# with no SPEF, a database from before routing is timed on placement estimates
if {$parasitics eq ""} {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    read_spef $parasitics
}

# clock sinks behind each root mux
set block [ord::get_db_block]
set register_pins {}
set_mode func
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_pins [get_full_name $pin] 1
}
set tree_cells {^sky130_fd_sc_hd__(clk|buf|inv|dly|s?dlclkp)}

proc tree_sinks {net {through ""}} {
    if {$through eq ""} {
        set through $::tree_cells
    }
    set registers {}
    set macros {}
    set pins {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set name [$inst getName]/[[$iterm getMTerm] getName]
            lappend pins $name
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$inst getMaster] isBlock]} {
                lappend macros $name
            } elseif {[dict exists $::register_pins [string map {\\ {}} $name]]} {
                lappend registers $name
            } elseif {[regexp $through [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    list $registers $macros $pins
}

set clock_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk}
set roots {}
foreach port $clock_ports {
    set loads [[[$block findBTerm $port] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "clock_report: $port feeds [llength $loads] pins, not one clock mux"
    }
    set mux [[lindex $loads 0] getInst]
    dict set roots $port [tree_sinks [[$mux findITerm X] getNet]]
}

# rising clock arrival, midway between early and late
proc arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc insertion_limit {clock} {
    foreach {pattern value} $::insertion_limits {
        if {[string match $pattern $clock]} {
            return $value
        }
    }
    error "clock_report: no insertion limit for $clock"
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

proc figures {times} {
    if {![llength $times]} {
        return {- -}
    }
    list [format %.3f [mean $times]] [format %.3f [tcl::mathfunc::max {*}$times]]
}

# a row for each root, and in the test modes a row over all roots, which the test clock reaches
set test_clock scan_clk
set test_modes {shift capture}
set lines {}
set failures {}
set judged {}
lappend lines [format "%-6s %-13s %-9s %-9s %9s %8s %8s %5s %8s %8s %7s %7s" \
    mode corner clock root registers mean max SRAMs mean max skew limit]
foreach {mode sdc} $modes {
    set_mode $mode
    foreach corner $corners {
        set scene ${mode}_$corner
        set all_registers {}
        set all_macros {}
        dict for {port sinks} $roots {
            lassign $sinks registers macros
            set clock [expr {$mode in $test_modes ? $test_clock : $port}]
            set register_times [lsearch -all -inline -not [lmap pin $registers {arrival $pin $clock $scene}] {}]
            set macro_times [lsearch -all -inline -not [lmap pin $macros {arrival $pin $clock $scene}] {}]
            set times [concat $register_times $macro_times]
            if {[llength $register_times] != [llength $registers] || [llength $macro_times] != [llength $macros] || ![llength $times]} {
                lappend failures "$mode $corner $clock at $port: [llength $times] of [expr {[llength $registers] + [llength $macros]}] clock pins reached"
                continue
            }
            lappend all_registers {*}$register_times
            lappend all_macros {*}$macro_times
            set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
            set limit -
            if {$mode ni $test_modes} {
                set limit [format %.2f [insertion_limit $port]]
            }
            lappend lines [format "%-6s %-13s %-9s %-9s %9d %8s %8s %5d %8s %8s %7.3f %7s" $mode $corner $clock $port \
                [llength $register_times] {*}[figures $register_times] [llength $macro_times] {*}[figures $macro_times] $skew $limit]
            if {$mode ni $test_modes} {
                lappend judged [list $mode $corner $clock $port $times]
            }
        }
        if {$mode in $test_modes && [llength $all_registers]} {
            set times [concat $all_registers $all_macros]
            set skew [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
            lappend lines [format "%-6s %-13s %-9s %-9s %9d %8s %8s %5d %8s %8s %7.3f %7.2f" $mode $corner $test_clock all \
                [llength $all_registers] {*}[figures $all_registers] [llength $all_macros] {*}[figures $all_macros] $skew \
                [insertion_limit $test_clock]]
            lappend judged [list $mode $corner $test_clock all $times]
        }
    }
}
foreach entry $judged {
    lassign $entry mode corner clock root times
    set insertion [tcl::mathfunc::max {*}$times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$times]}]
    set limit [insertion_limit [expr {$root eq "all" ? $clock : $root}]]
    if {$insertion > $limit} {
        lappend failures [format "%s %s %s at %s: insertion %.3f ns over %.2f ns" $mode $corner $clock $root $insertion $limit]
    }
    if {$skew > $skew_limit} {
        lappend failures [format "%s %s %s at %s: skew %.3f ns over %.2f ns" $mode $corner $clock $root $skew $skew_limit]
    }
}
lappend lines "insertion and skew in ns, midway between early and late arrival, over the registers and SRAMs of a row"

# spare flip-flops, each a leaf of the tree that its group's name gives
set spare_leaves {}
dict for {port sinks} $roots {
    foreach name [lindex $sinks 0] {
        if {[string match spare_* $name]} {
            dict set spare_leaves [lindex [split $name /] 0] $port
        }
    }
}
set spare_counts {}
foreach port $clock_ports {
    dict set spare_counts $port 0
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [$inst findITerm CLK] eq "NULL"} {
        continue
    }
    set port core_clk
    if {[regexp {^spare_([a-z0-9]+)_g[0-9]+_} $name -> domain]} {
        set port "no clock"
        if {[dict exists $spare_domains $domain]} {
            set port [lindex [dict get $spare_domains $domain] 0]
        }
    }
    if {![dict exists $spare_leaves $name]} {
        lappend failures "spare flip-flop $name is a leaf of no tree, not of $port"
    } elseif {[dict get $spare_leaves $name] ne $port} {
        lappend failures "spare flip-flop $name is a leaf of [dict get $spare_leaves $name], not of $port"
    } else {
        dict incr spare_counts $port
    }
}
set counts [lmap {port count} $spare_counts {list $port $count}]
lappend lines "spare flip-flops among the registers of each root: [join $counts {, }]"

# worst tree slew against the maximum transition
set slew_limit ""
foreach {mode sdc} $modes {
    set handle [open $sdc]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+\[current_design\]} $line -> value]} {
            set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
        }
    }
    close $handle
}
if {$slew_limit eq ""} {
    lappend failures "no set_max_transition on the design in [dict values $modes]"
} else {
    lappend lines [format "%-6s %-9s %6s %8s %8s  %s" mode root pins slew limit "worst pin"]
    foreach {mode sdc} $modes {
        set_mode $mode
        dict for {port sinks} $roots {
            set pins [lindex $sinks 2]
            set worst -1
            set worst_pin ""
            foreach name $pins {
                set slew [get_property [get_pins [string map {\\ {}} $name]] slew_max]
                if {$slew eq ""} {
                    lappend failures "$mode $port tree: no slew at $name"
                    continue
                }
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $name
                }
            }
            lappend lines [format "%-6s %-9s %6d %8.3f %8.2f  %s" $mode $port [llength $pins] $worst $slew_limit $worst_pin]
            if {$worst > $slew_limit} {
                lappend failures [format "%s %s tree: slew %.3f ns at %s over %.2f ns" $mode $port $worst $worst_pin $slew_limit]
            }
        }
    }
    lappend lines "slew in ns, the worst of rise and fall over the corners of a mode, at every pin of the tree"
}
# clock gates: the registers that each gate clocks without a further gate, and the gate's distance from their centre
set gate_lines {}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    if {![string match *dlclkp* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [tree_sinks [[$inst findITerm GCLK] getNet] {^sky130_fd_sc_hd__(clk|buf|inv|dly)}] registers
    if {![llength $registers]} {
        lappend failures "clock gate [$inst getName] drives no register"
        continue
    }
    set x 0.0
    set y 0.0
    foreach name $registers {
        lassign [[$block findITerm $name] getAvgXY] - register_x register_y
        set x [expr {$x + $register_x}]
        set y [expr {$y + $register_y}]
    }
    lassign [[$inst findITerm GCLK] getAvgXY] - gate_x gate_y
    set distance [expr {(abs($gate_x - $x / [llength $registers]) + abs($gate_y - $y / [llength $registers])) / $dbu}]
    lappend gate_lines [list $distance [llength $registers] [$inst getName]]
}
set gate_lines [lsort -real -decreasing -index 0 $gate_lines]
set distances [lmap line $gate_lines {lindex $line 0}]
set counts [lmap line $gate_lines {lindex $line 1}]
if {[llength $gate_lines]} {
    lappend lines [format "%d clock gates before %d registers, %.1f um mean and %.1f um worst from the centre of their registers (%s)" \
        [llength $gate_lines] [tcl::mathop::+ {*}$counts] [mean $distances] [lindex $distances 0] [lindex $gate_lines 0 2]]
}
lappend lines "layout $layout_db, parasitics $parasitics"

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

foreach failure $failures {
    puts "clock_report: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "clock_report: every clock within [join $insertion_limits { }] ns of insertion, $skew_limit ns of skew and $slew_limit ns of slew"
