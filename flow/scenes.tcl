set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 ff_n40C_1v95}
lassign $corners slow_corner fast_corner
set shift_sdc constraints/shift.sdc
set capture_sdc constraints/capture.sdc
foreach corner $corners {
    read_liberty $library_dir/sky130_fd_sc_hd__$corner.lib
}
# the SRAMs have a typical view only, which both corners read
foreach lib $macro_libs {
    read_liberty $lib
}

# the scenes of a mode come before its constraints, since at_mean_arrival in them times the tree in those scenes
proc read_mode {mode sdc} {
    set_mode $mode
    foreach corner $::corners {
        if {"${mode}_$corner" ni [lmap scene [sta::scenes] {$scene name}]} {
            define_scene ${mode}_$corner -mode $mode -liberty [concat $::library_dir/sky130_fd_sc_hd__$corner.lib $::macro_libs]
        }
    }
    read_sdc -mode $mode $sdc
}

# slack of every scene
proc scene_slacks {} {
    set lines {}
    foreach scene [sta::scenes] {
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        set hold_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
        lappend lines [list [$scene name] $setup $setup_total $hold $hold_total]
    }
    return $lines
}

proc report_slack {stage} {
    foreach line [scene_slacks] {
        lassign $line scene setup setup_total hold hold_total
        puts [format "%s: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" \
            $stage $scene [expr {min($setup, 0)}] $setup_total [expr {min($hold, 0)}] $hold_total]
    }
}
