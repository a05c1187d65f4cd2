source flow/settings.tcl

set source_db [expr {[info exists ::env(NETLIST_DB)] ? $::env(NETLIST_DB) : "$build_dir/placed.odb"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/placed.v"}]
read_db $source_db

# taps, fill and antenna diodes left out, since the kit's Liberty gives them no function
set block [ord::get_db_block]
set no_function {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
    if {$master eq $tap_cell || [regexp {__(fill|diode)_[0-9]+$} $master]} {
        lappend no_function $master
    }
}
puts "netlist: left out [join $no_function { }]"
write_verilog -remove_cells $no_function $netlist
