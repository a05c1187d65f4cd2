source flow/settings.tcl

set handoff_dir $build_dir/handoff
if {[info exists ::env(HANDOFF_DIR)] && $::env(HANDOFF_DIR) ne ""} {
    set handoff_dir $::env(HANDOFF_DIR)
}
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
if {$corner ne "" && $corner ni $corners} {
    error "views: VIEW_CORNER is $corner, not one of $corners"
}
file mkdir $handoff_dir

# abstract, when no corner is named
if {$corner eq ""} {
    read_db $build_dir/final.odb
    write_abstract_lef $handoff_dir/srch.lef
    puts "views: wrote $handoff_dir/srch.lef"
    exit
}

# One corner a session: with several loaded, the fast view took the slow corner's clock-to-output and hid hold
# misses at the top. The SRAMs have a typical view only, which every corner reads.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# The model counts a driving cell into every arc of its port, so the constraints go in without set_driving_cell.
set handle [open $func_sdc]
set lines [split [read $handle] \n]
close $handle
set kept {}
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        if {[string index $line end] eq "\\"} {
            error "views: $func_sdc continues a set_driving_cell line, which this copy can't drop"
        }
        continue
    }
    lappend kept $line
}
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $func_sdc"
set view_sdc $build_dir/handoff_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle

# port budgets follow the routed tree
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

# slack of this session, for the log
report_parasitic_annotation
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
write_timing_model -library_name srch_$corner $handoff_dir/srch_$corner.lib
puts "views: wrote $handoff_dir/srch_$corner.lib"
