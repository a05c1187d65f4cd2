source flow/settings.tcl

# one session: a routed netlist on sign-off's parasitics of one corner, in one mode
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $library_dir/sky130_fd_sc_hd__$::env(REPORT_CORNER).lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $::env(REPORT_NETLIST)
link_design srch
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)

# each net, or the net of each pin: the worst slew at its pins, and the worst setup and hold through its driver
set handle [open $::env(REPORT_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set lines {}
foreach name $names {
    if {[string first / $name] >= 0} {
        set pins [get_pins -quiet $name]
        if {[llength $pins] != 1} {
            error "net_report: [llength $pins] pins match $name in $::env(REPORT_NETLIST)"
        }
        set net [get_nets -quiet -of_objects $pins]
        if {![llength $net]} {
            error "net_report: $name drives no net"
        }
        set name [get_full_name $net]
    } else {
        set net [get_nets -quiet [string map {\\ {}} $name]]
    }
    if {![llength $net]} {
        error "net_report: no net $name in $::env(REPORT_NETLIST)"
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![llength $drivers] || ![llength $loads]} {
        lappend lines [format "%s - - - %d" $name [llength $loads]]
        continue
    }
    set slew 0.0
    foreach pin $loads {
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
    }
    set slacks {}
    foreach kind {max min} {
        set paths [find_timing_paths -path_delay $kind -through [lindex $drivers 0] -group_path_count 1]
        lappend slacks [expr {[llength $paths] ? [format %.3f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "-"}]
    }
    lappend lines [format "%s %.3f %s %s %d" $name $slew {*}$slacks [llength $loads]]
}

set handle [open $::env(REPORT_OUT) w]
puts $handle "net slew_ns setup_ns hold_ns loads"
puts $handle [join $lines \n]
close $handle
puts "net_report: [llength $lines] nets, $::env(REPORT_CORNER) $::env(REPORT_SDC)"
