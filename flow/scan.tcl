source flow/settings.tcl

read_liberty $slow_lib
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $build_dir/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# flip-flops to their scan twins
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} [$master getName] -> base]} {
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s$base]
    if {$twin eq "NULL"} {
        lappend kept [$inst getName]
        continue
    }

    # the scan flip-flop takes the old name, so that registers keep their names
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[set net [$iterm getNet]] ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename ${name}__plain
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}

puts "scan: $swapped flip-flops swapped to their scan twins"
if {[llength $kept]} {
    error "scan: no scan twin for [llength $kept] flip-flops, such as [lindex $kept 0]"
}

write_db $build_dir/scan.odb
