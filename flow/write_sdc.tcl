source flow/settings.tcl
source flow/routed_timing.tcl

# port budgets on the routed trees
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# each port budget keeps its -reference_pin, the register nearest the mean clock arrival at all corners, so that one
# file serves every corner where a mean arrival written as a number would hold at one corner only
set mode $::env(VIEW_MODE)
write_sdc -digits 4 -no_timestamp $handoff_dir/srch_$mode.sdc
puts "write_sdc: wrote $handoff_dir/srch_$mode.sdc"

# mean clock arrival at the registers, which the budgets assume
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $corners {
        puts [format "write_sdc: %s %s %s mean arrival %.3f ns" $mode $clock $corner [mean_clock_arrival $clock $corner]]
    }
}
