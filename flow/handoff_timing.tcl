source flow/settings.tcl

# endpoint slacks of one session, the hand-off set read as chip integration reads it
proc write_slacks {} {
    set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    read_liberty $library_dir/sky130_fd_sc_hd__$::env(TIMING_CORNER).lib
    foreach lib $::macro_libs {
        read_liberty $lib
    }
    read_verilog $::env(TIMING_NETLIST)
    link_design srch
    read_spef $::env(TIMING_SPEF)
    read_sdc $::env(TIMING_SDC)

    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "handoff_timing: no count of unannotated drivers in report_parasitic_annotation"
    }

    set file $::env(TIMING_SLACKS)
    set handle [open $file.new w]
    puts $handle "spef $::env(TIMING_SPEF)"
    set counts {}
    foreach {check side} {setup max hold min} {
        set slacks {}
        foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            set pin [$end pin]
            set name [get_full_name $pin]
            set slack [sta::time_sta_ui [$end slack]]
            if {[dict exists $slacks $name] && [lindex [dict get $slacks $name] 0] <= $slack} {
                continue
            }
            set start [get_property $end startpoint]
            set ends_at [expr {[$pin is_top_level_port] ? "port" : "pin"}]
            set starts_at [expr {[$start is_top_level_port] ? "port" : "pin"}]
            dict set slacks $name [list $slack $ends_at $starts_at]
        }
        dict for {name line} $slacks {
            lassign $line slack ends_at starts_at
            puts $handle [format "%s %.4f %s %s %s" $check $slack $ends_at $starts_at $name]
        }
        lappend counts $check [dict size $slacks]
    }
    puts $handle "end [join $counts { }] unannotated $unannotated"
    close $handle
    file rename -force $file.new $file
    puts "handoff_timing: [join $counts { }] endpoints, $unannotated unannotated drivers, in [file tail $file]"
}

# endpoint slacks of one file: check -> endpoint -> {slack ends_at starts_at}
proc read_slacks {file} {
    if {![file exists $file]} {
        error "handoff_timing: no $file"
    }
    set handle [open $file]
    set lines [split [string trimright [read $handle] \n] \n]
    close $handle
    if {![regexp {^spef \S+$} [lindex $lines 0]]} {
        error "handoff_timing: $file does not begin with its SPEF"
    }
    set end_pattern {^end setup (\d+) hold (\d+) unannotated (\d+)$}
    if {![regexp $end_pattern [lindex $lines end] -> setup_count hold_count unannotated]} {
        error "handoff_timing: $file has no end line"
    }
    set setup {}
    set hold {}
    foreach line [lrange $lines 1 end-1] {
        set fields [split $line " "]
        lassign $fields check slack ends_at starts_at name
        if {[llength $fields] != 5 || $check ni {setup hold} || ![string is double -strict $slack] || \
            $ends_at ni {port pin} || $starts_at ni {port pin} || $name eq ""} {
            error "handoff_timing: unread line in $file: $line"
        }
        dict set $check $name [list $slack $ends_at $starts_at]
    }
    if {[dict size $setup] != $setup_count || [dict size $hold] != $hold_count} {
        error "handoff_timing: $file lists other counts than its end line"
    }
    dict create setup $setup hold $hold unannotated $unannotated
}

proc worst {ends} {
    set worst inf
    dict for {name line} $ends {
        set worst [expr {min($worst, [lindex $line 0])}]
    }
    return $worst
}

# hand-off against sign-off parasitics, endpoint by endpoint
proc compare {} {
    set limit $::env(TIMING_LIMIT)
    set window $::env(TIMING_WINDOW)
    # the path that the router's own extraction read at -0.042 ns, where sign-off read +0.442 ns
    set accumulator {u_corr_array.g_cluster[0].u_cluster.g_corr[9].u_corr.acc_q[15]$_DFF_P_/D}
    set rows {}
    set faults {}
    foreach mode $::env(TIMING_MODES) {
        foreach corner $::env(TIMING_CORNERS) {
            set handoff [read_slacks $::env(TIMING_DIR)/${mode}_${corner}_handoff.txt]
            set signoff [read_slacks $::env(TIMING_DIR)/${mode}_${corner}_signoff.txt]
            set checks [expr {$corner in $::env(TIMING_SETUP_CORNERS) ? {setup hold} : {hold}}]
            foreach check $checks {
                set handoff_ends [dict get $handoff $check]
                set signoff_ends [dict get $signoff $check]
                if {![dict size $handoff_ends] || ![dict size $signoff_ends]} {
                    error "handoff_timing: no $check endpoints in $mode at $corner"
                }
                set handoff_worst [worst $handoff_ends]
                set signoff_worst [worst $signoff_ends]

                # ports, and the endpoints near the worst of either reading
                set compared {}
                foreach {slacks worst} [list $handoff_ends $handoff_worst $signoff_ends $signoff_worst] {
                    dict for {name line} $slacks {
                        lassign $line slack ends_at starts_at
                        if {$ends_at eq "port" || $starts_at eq "port" || $slack <= $worst + $window} {
                            dict set compared $name 1
                        }
                    }
                }
                set largest 0.0
                set largest_at -
                set over 0
                foreach name [dict keys $compared] {
                    if {![dict exists $handoff_ends $name] || ![dict exists $signoff_ends $name]} {
                        lappend faults "$mode $corner $check: $name is timed in one reading only"
                        continue
                    }
                    set difference [expr {[lindex [dict get $handoff_ends $name] 0] - \
                        [lindex [dict get $signoff_ends $name] 0]}]
                    if {abs($difference) > abs($largest)} {
                        set largest $difference
                        set largest_at $name
                    }
                    if {abs($difference) > $limit} {
                        incr over
                        lappend faults [format "%s %s %s: %s differs by %+.4f ns" $mode $corner $check $name \
                            $difference]
                    }
                }
                if {$handoff_worst < 0} {
                    lappend faults [format "%s %s %s: worst slack of the hand-off set %.4f ns" $mode $corner $check \
                        $handoff_worst]
                }
                lappend rows [list $mode $corner $check $handoff_worst $signoff_worst [dict size $compared] $over \
                    $largest $largest_at]
            }
            if {$mode eq "func" && $corner eq "ss_100C_1v60"} {
                if {![dict exists $handoff setup $accumulator] || ![dict exists $signoff setup $accumulator]} {
                    error "handoff_timing: no setup slack of $accumulator"
                }
                set accumulator_line [format "accumulator %s, func ss_100C_1v60 setup: hand-off %.4f ns, sign-off\
                    SPEF %.4f ns" $accumulator [lindex [dict get $handoff setup $accumulator] 0] \
                    [lindex [dict get $signoff setup $accumulator] 0]]
            }
        }
    }

    set handle [open $::env(TIMING_REPORT).new w]
    puts $handle "Hand-off SPEF against sign-off SPEF, same netlist and SDC, slack in ns"
    puts $handle "compared: ports, and endpoints within $window ns of the worst; limit $limit ns"
    puts $handle ""
    set heading "%-8s %-13s %-6s %10s %10s %9s %6s %10s  %s"
    puts $handle [format $heading mode corner check hand-off sign-off compared over largest "largest at"]
    foreach row $rows {
        puts $handle [format "%-8s %-13s %-6s %10.4f %10.4f %9d %6d %+10.4f  %s" {*}$row]
    }
    puts $handle ""
    puts $handle $accumulator_line
    puts $handle ""
    if {[llength $faults]} {
        puts $handle "FAIL: [llength $faults] faults"
        foreach fault [lrange $faults 0 49] {
            puts $handle "  $fault"
        }
    } else {
        puts $handle "PASS"
    }
    close $handle
    file rename -force $::env(TIMING_REPORT).new $::env(TIMING_REPORT)
    return [llength $faults]
}

if {[info exists ::env(TIMING_SLACKS)]} {
    write_slacks
} elseif {[compare]} {
    exit 1
}
