source flow/settings.tcl

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# A chain of delay cells before one first synchronizer stage, written as a separate layout with estimated
# parasitics, on which the Gray pointer report must fail and name the bit.
set source_db [setting FINAL_ODB $build_dir/final.odb]
set slow_db $::env(SLOW_ODB)
set slow_spef $::env(SLOW_SPEF)
set lane [setting SLOW_LANE 2]
set pointer [setting SLOW_POINTER write]
set bit [setting SLOW_BIT 3]
set length [setting SLOW_CELLS 6]
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1

read_liberty $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $source_db

set stage [get_cells "g_lane\[$lane\].u_lane_rx.g_${pointer}_sync\[$bit\].u_sync.stage\[0\]*"]
if {[llength $stage] != 1} {
    error "slow_bit: [llength $stage] first stages for lane $lane $pointer bit $bit"
}
set data_pin [get_pins [get_full_name $stage]/D]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [[$block findInst [get_full_name $stage]] getLocation] x y
for {set cell 0} {$cell < $length} {incr cell} {
    insert_buffer -buffer_cell $delay_cell -load_pins $data_pin -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name slow_bit_$cell -net_name slow_bit_net_$cell
}
puts "slow_bit: $length $delay_cell before [get_full_name $data_pin]"

write_db $slow_db
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -placement -spef_file $slow_spef
