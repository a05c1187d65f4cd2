# router checks of a routed database, each as a summary line
proc routed_checks {prefix folder} {
    set block [ord::get_db_block]
    set antennas [check_antennas -report_file $folder/final_antennas.rpt]
    drt::check_drc -output_file $folder/final_drc.rpt
    set handle [open $folder/final_drc.rpt]
    set markers [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    set opens [hook_wiring_faults]
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            incr unrouted
            puts "$prefix: net [$net getName] has no wire"
        }
    }
    puts "$prefix: $antennas antenna violations, $markers router DRC violations, $opens wiring faults, $unrouted unrouted nets"
    list "antenna_violations $antennas" "router_drc_violations $markers" "wiring_faults $opens" "unrouted_nets $unrouted"
}

# timing on extracted wires, with the worst slack of each scene added to the summary
proc extracted_timing {prefix folder summary} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $folder/final.spef
    read_spef $folder/final.spef
    report_slack $prefix
    foreach line [scene_slacks] {
        lassign $line scene setup - hold -
        lappend summary [format "slack %s setup %.4f hold %.4f" $scene $setup $hold]
    }
    set handle [open $folder/final_summary.txt w]
    puts $handle [join $summary \n]
    close $handle
}
