source flow/settings.tcl
source flow/routed_timing.tcl

# the lines around read_sdc mark off its warnings, which a written file must not give
set ::clock_tree_built 1
puts "sdc_slack: reading $::env(VIEW_SDC)"
read_sdc $::env(VIEW_SDC)
puts "sdc_slack: read $::env(VIEW_SDC)"
set_propagated_clock [all_clocks]

foreach corner $corners {
    puts [format "sdc_slack: %s setup %.4f hold %.4f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
