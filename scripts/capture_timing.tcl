source flow/settings.tcl

# scan capture at the slow and the fast corner; the SRAMs have a typical view only
set libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
define_corners ss_100C_1v60 ff_n40C_1v95
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_liberty -corner $corner $libraries/sky130_fd_sc_hd__$corner.lib
    foreach lib $macro_libs {
        read_liberty -corner $corner $lib
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
# the tree is built once parasitics are given, and port budgets then follow it
set parasitics [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
if {$parasitics ne ""} {
    set ::clock_tree_built 1
}
read_sdc constraints/capture.sdc
source $platform_dir/setRC.tcl
if {$parasitics ne ""} {
    set_propagated_clock [all_clocks]
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        read_spef -corner $corner $parasitics
    }
} else {
    estimate_parasitics -placement
}

foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    puts "capture at $corner"
    report_checks -scenes $corner -path_delay max -format slack_only
    report_checks -scenes $corner -path_delay min -format slack_only
    report_checks -scenes $corner -path_delay max -group_path_count 3 -format end
    report_checks -scenes $corner -path_delay min -group_path_count 3 -format end
}
report_checks -scenes ss_100C_1v60 -path_delay max
report_checks -scenes ff_n40C_1v95 -path_delay min

foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    foreach {kind path_delay} {setup max hold min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $path_delay]]
        puts [format "capture_timing: %s %s worst slack %.3f ns" $corner $kind $slack]
    }
}
