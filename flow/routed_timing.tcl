# routed netlist and corner scenes
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners $::env(VIEW_CORNERS)
foreach corner $corners {
    read_liberty $library_dir/sky130_fd_sc_hd__$corner.lib
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design srch

set handoff_dir $::env(HANDOFF_DIR)
foreach corner $corners {
    read_spef -name $corner $handoff_dir/srch_$corner.spef
    define_scene $corner -liberty [concat $library_dir/sky130_fd_sc_hd__$corner.lib $macro_libs] -spef $corner
}
