source flow/settings.tcl

# one session: the routed netlist of a change on sign-off's parasitics of one corner, in one mode
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $library_dir/sky130_fd_sc_hd__$::env(REPORT_CORNER).lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $::env(REPORT_NETLIST)
link_design srch
read_spef $::env(REPORT_SPEF)
read_sdc $::env(REPORT_SDC)

# each net that the change routed again: the worst slew at its pins, and the worst setup and hold through its driver
set handle [open $::env(REPORT_NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set lines {}
foreach name $names {
    set net [get_nets -quiet [string map {\\ {}} $name]]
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
