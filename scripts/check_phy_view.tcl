proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set phy_view [setting PHY_VIEW views/link_phy.lib]
set func_sdc [setting FUNC_SDC constraints/func.sdc]
# 1 ps, in ns
set tolerance 0.001
# the PHY holds its outputs past the constraints' -min by the lane-clock insertion limit, since the budgets count from
# the lane clock at the block's registers, which arrives up to that limit after the clock at the PHY's pin
set insertion_limit [setting LANE_INSERTION_NS 3.5]
set failures {}

proc fail {message} {
    lappend ::failures $message
    puts "check_phy_view: FAIL $message"
}

# lane budgets of the constraints
# the constraints run in an interpreter of their own, where object commands return the names and patterns they were
# given and every other command does nothing, so that loops and variables count as written
set sdc [interp create]
$sdc eval {
    set clocks {}
    set input_delays {}
    proc unknown {args} {
        return ""
    }
    proc source {args} {}
    proc object_names {words} {
        set names {}
        for {set index 0} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {$word in {-filter -of_objects}} {
                incr index
            } elseif {![string match -* $word]} {
                lappend names {*}$word
            }
        }
        return $names
    }
    foreach command {get_ports get_pins get_cells get_clocks get_lib_cells} {
        proc $command {args} {
            object_names $args
        }
    }
    proc at_mean_arrival {clock} {
        list -clock $clock
    }
    proc mean_clock_arrival {args} {
        return 0.0
    }
    proc create_clock {args} {
        set index [lsearch -exact $args -name]
        if {$index >= 0} {
            lappend ::clocks [lindex $args $index+1]
        }
    }
    proc set_input_delay {args} {
        lappend ::input_delays $args
    }
}
set handle [open $func_sdc]
$sdc eval [read $handle]
close $handle
set sdc_clocks [$sdc eval {set clocks}]
set input_delays [$sdc eval {set input_delays}]
interp delete $sdc

# budget of a port by side, a later command replacing an earlier one unless it adds
proc port_budget {port} {
    set budget {max {} min {}}
    foreach command $::input_delays {
        set clock ""
        set sides {}
        set add 0
        set remark ""
        set values {}
        for {set index 0} {$index < [llength $command]} {incr index} {
            set word [lindex $command $index]
            switch -- $word {
                -clock {
                    incr index
                    set clock [lindex $command $index]
                }
                -reference_pin {
                    incr index
                }
                -max - -min {
                    lappend sides [string range $word 1 end]
                }
                -add_delay {
                    set add 1
                }
                -rise - -fall - -clock_fall {
                    set remark $word
                }
                -network_latency_included - -source_latency_included {}
                default {
                    lappend values $word
                }
            }
        }
        lassign $values delay patterns
        set matched 0
        foreach pattern $patterns {
            if {[string match [string map {\[ \\\[ \] \\\]} $pattern] $port]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        if {![llength $sides]} {
            set sides {max min}
        }
        foreach side $sides {
            set entry [list $clock $delay $remark]
            dict set budget $side [expr {$add ? [concat [dict get $budget $side] [list $entry]] : [list $entry]}]
        }
    }
    return $budget
}

# the view's cell alone
# warnings of arcs that start at output pins are held back while the view is read, since every arc is checked below
suppress_msg 1212 1214
read_liberty $phy_view
unsuppress_msg 1212 1214
set cell_name link_phy
set view_pins [lmap pin [get_lib_pins $cell_name/$cell_name/*] {get_name $pin}]
set handle [file tempfile netlist phy_check.v]
puts $handle "module phy_check ();\n  $cell_name u_phy ();\nendmodule"
close $handle
read_verilog $netlist
file delete $netlist
link_design phy_check

set lanes {}
set word_pins {}
foreach pin $view_pins {
    if {[regexp {^lane(\d+)_clk$} $pin -> lane]} {
        lappend lanes $lane
        create_clock -name $pin -period 100.0 [get_pins u_phy/$pin]
    } elseif {[regexp {^lane(\d+)_(data\[\d+\]|ctl)$} $pin -> lane]} {
        lappend word_pins $pin $lane
    }
}
if {[llength $lanes]} {
    set_propagated_clock [all_clocks]
}

# every lane in the view
foreach clock $sdc_clocks {
    if {[regexp {^lane(\d+)_clk$} $clock -> lane]} {
        if {$lane ni $lanes} {
            fail "the view has no clock pin $clock"
        }
        foreach kind {data ctl} {
            if {[lsearch -glob $view_pins lane${lane}_$kind*] < 0} {
                fail "the view has no lane${lane}_$kind"
            }
        }
    }
}
if {![dict size $word_pins]} {
    fail "$phy_view has no lane data or control pins"
}

# asynchronous resets
foreach pin $view_pins {
    if {[regexp {^lane\d+_rst_n$} $pin] && [llength [get_timing_edges -to [get_pins u_phy/$pin]]]} {
        fail "$pin has a timing arc, where the reset is asynchronous"
    }
}

# data and control pins against the budgets
puts [format "%-16s %-10s %8s %8s %8s %8s %8s %8s" pin clock "late ^" "late v" max "early ^" "early v" min]
dict for {pin lane} $word_pins {
    set clock lane${lane}_clk
    set view_pin [get_pins u_phy/$pin]
    set edges [get_timing_edges -to $view_pin]
    if {![llength $edges]} {
        fail "$pin has no timing arc"
        continue
    }
    foreach edge $edges {
        set from [get_full_name [$edge from_pin]]
        set from_edges [lsort -unique [lmap arc [$edge timing_arcs] {sta::TimingArc_from_edge_name $arc}]]
        if {$from ne "u_phy/$clock" || [$edge role] ne "Reg Clk to Q" || $from_edges ne "rise"} {
            fail "$pin has an arc from $from ([$edge role], $from_edges edge), where only rising-edge arcs from\
                $clock belong"
        }
    }

    with_output_to_variable text [list report_arrival -digits 6 $view_pin]
    set arrivals {}
    foreach line [split $text \n] {
        if {![regexp {^\((\S+) ([\^v])\)} $line -> launch mark]} {
            continue
        }
        if {$launch ne $clock || $mark ne "^"} {
            fail "$pin is launched by $launch $mark"
            continue
        }
        foreach {-> transition early late} [regexp -all -inline {([rf]) (\S+):(\S+)} $line] {
            if {[string is double -strict $early] && [string is double -strict $late]} {
                dict set arrivals $transition [list $early $late]
            }
        }
    }
    if {[lsort [dict keys $arrivals]] ne {f r}} {
        fail "$pin lacks a rising or a falling arrival from the rising edge of $clock"
        continue
    }
    lassign [dict get $arrivals r] early_rise late_rise
    lassign [dict get $arrivals f] early_fall late_fall

    set budget [port_budget $pin]
    set limits {}
    foreach side {max min} {
        set entries [dict get $budget $side]
        if {[llength $entries] != 1} {
            fail "$func_sdc gives $pin [llength $entries] -$side input delays, where one belongs"
            continue
        }
        lassign [lindex $entries 0] budget_clock delay remark
        if {$budget_clock ne $clock || $remark ne ""} {
            fail "$func_sdc times $pin -$side against $budget_clock $remark, not the rising edge of $clock"
            continue
        }
        if {![string is double -strict $delay]} {
            fail "$func_sdc gives $pin a -$side input delay of $delay, which is no number"
            continue
        }
        dict set limits $side $delay
    }
    if {[dict size $limits] != 2} {
        continue
    }
    set max [dict get $limits max]
    set min [expr {[dict get $limits min] + $insertion_limit}]
    puts [format "%-16s %-10s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f" \
        $pin $clock $late_rise $late_fall $max $early_rise $early_fall $min]
    foreach {transition late early} [list rise $late_rise $early_rise fall $late_fall $early_fall] {
        if {abs($late - $max) > $tolerance} {
            fail [format "%s arrives at the latest %.3f ns (%s) after %s, where the constraints give %s" \
                $pin $late $transition $clock $max]
        }
        if {abs($early - $min) > $tolerance} {
            fail [format "%s arrives at the earliest %.3f ns (%s) after %s, where the constraints and the insertion limit give %s" \
                $pin $early $transition $clock $min]
        }
    }
}

if {[llength $failures]} {
    set count [llength $failures]
    set noun [expr {$count == 1 ? "mismatch" : "mismatches"}]
    puts "check_phy_view: FAIL $count $noun between $phy_view and $func_sdc"
    exit 1
}
puts "check_phy_view: PASS [dict size $word_pins] pins of [llength $lanes] lanes match the budgets of $func_sdc"
