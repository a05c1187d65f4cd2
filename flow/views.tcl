source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
file mkdir $handoff_dir

# abstract, when no mode is named
# every layer in use is obstructed over the whole block, and the pin access is cut into it afterwards
if {$mode eq ""} {
    read_db $build_dir/final.odb
    write_abstract_lef -bloat_occupied_layers $build_dir/handoff_covered.lef
    puts "views: wrote $build_dir/handoff_covered.lef"
    exit
}

# one corner a session, since with several loaded the fast view took the slow corner's clock-to-output and hid hold
# misses at the top. The SRAMs have a typical view only, which every corner reads
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : ""}]
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/final.odb
read_spef $handoff_dir/srch_$corner.spef

# constraints without set_driving_cell, since the model would count a driving cell into every arc of its port
set mode_sdc $handoff_dir/srch_$mode.sdc
set handle [open $mode_sdc]
set lines [split [read $handle] \n]
close $handle
if {[lsearch -regexp $lines {^\s*set_driving_cell.*\\$}] >= 0} {
    error "views: $mode_sdc continues a set_driving_cell line, which this copy can't drop"
}
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
puts "views: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out of $mode_sdc"
set view_sdc $build_dir/handoff_${mode}_$corner.sdc
set handle [open $view_sdc w]
puts -nonewline $handle [join $kept \n]
close $handle
read_sdc $view_sdc

# slack of this session, for the log
report_parasitic_annotation
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
write_timing_model -library_name srch_${mode}_$corner $handoff_dir/srch_${mode}_$corner.lib
puts "views: wrote $handoff_dir/srch_${mode}_$corner.lib"
