# scan_en's setup and hold slack at each of its endpoints in one test mode at one corner, on the routed DEF and the
# corner's sign-off parasitics, read as sign-off reads them: one corner, on-chip variation, clocks propagated.
# Every scan flop's scan enable and every clock gate's test enable on the scan_en tree must be a timed endpoint of
# both checks, and no slack may be negative; a layout, parasitics file or constraint that can't be read fails.
source flow/settings.tcl

proc give_up {message} {
    puts "scan_enable_report: FAIL $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

set mode [setting SCAN_ENABLE_MODE]
set corner [setting SCAN_ENABLE_CORNER]
set sdc [setting SCAN_ENABLE_SDC]
set layout_def [setting SCAN_ENABLE_DEF]
set parasitics [setting SCAN_ENABLE_SPEF]
set report_file [setting SCAN_ENABLE_REPORT]
file delete $report_file
file mkdir [file dirname $report_file]
set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach input [list $layout_def $parasitics $sdc $library_dir/sky130_fd_sc_hd__$corner.lib] {
    if {![file readable $input]} {
        give_up "$input can't be read"
    }
}

read_liberty $library_dir/sky130_fd_sc_hd__$corner.lib
# the SRAMs have a typical view only, used at every corner
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $layout_def
read_spef $parasitics
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    give_up "$sdc: $message"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation

# drivers on the scan_en tree without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} {
    give_up "the parasitic annotation can't be read"
}
set unannotated_pins {}
foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> pin]} {
        dict set unannotated_pins $pin 1
    }
}
set unannotated 0
foreach pin [get_fanout -from [get_ports scan_en] -flat] {
    if {[dict exists $unannotated_pins [get_full_name $pin]]} {
        incr unannotated
    }
}
if {[dict exists $unannotated_pins scan_en]} {
    incr unannotated
}

# endpoints of the scan_en tree, by kind
set port [get_ports scan_en]
set scan_flops 0
set gates 0
set others {}
set endpoints {}
foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {[sta::object_type $pin] ne "Pin" || [$pin is_top_level_port]} {
        lappend others [get_full_name $pin]
        continue
    }
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    set kind other
    if {[get_name $pin] eq "SCE" && [regexp {__sdf} [$master getName]]} {
        set kind flop
        incr scan_flops
    } elseif {[get_name $pin] eq "SCE" && [regexp {__sdlclkp} [$master getName]]} {
        set kind gate
        incr gates
    } else {
        lappend others [get_full_name $pin]
    }
    dict set endpoints [get_full_name $pin] $kind
}
if {![dict size $endpoints]} {
    give_up "scan_en reaches no endpoint"
}

# worst slack of each endpoint, from scan_en alone
set worst {}
set missing {}
foreach {check side} {setup max hold min} {
    set slacks {}
    foreach end [find_timing_paths -from $port -path_delay $side -group_path_count 100000000 \
            -endpoint_path_count 1] {
        set name [get_full_name [$end pin]]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
            dict set slacks $name $slack
        }
    }
    set untimed [lmap name [dict keys $endpoints] {expr {[dict exists $slacks $name] ? [continue] : $name}}]
    if {[llength $untimed]} {
        lappend missing "[llength $untimed] endpoints without a $check path from scan_en, such as [lindex $untimed 0]"
    }
    set least {}
    dict for {name slack} $slacks {
        if {$least eq "" || $slack < [lindex $least 0]} {
            set least [list $slack $name]
        }
    }
    if {$least eq ""} {
        set least [list "" ""]
    }
    dict set worst $check $least
    set kinds {flop {} gate {}}
    dict for {name slack} $slacks {
        if {[dict exists $endpoints $name]} {
            dict lappend kinds [dict get $endpoints $name] $slack
        }
    }
    foreach kind {flop gate} {
        set values [dict get $kinds $kind]
        dict set worst $check,$kind [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}]
    }
}

set lines {}
lappend lines [format "%s %s: %d endpoints, %d scan flop scan enables, %d clock gate test enables, %d others;\
    %d drivers of the tree without parasitics" $mode $corner [dict size $endpoints] $scan_flops $gates [llength $others] $unannotated]
set failures $missing
foreach check {setup hold} {
    lassign [dict get $worst $check] slack name
    if {$slack eq ""} {
        lappend failures "no $check path from scan_en"
        continue
    }
    set flop [dict get $worst $check,flop]
    set gate [dict get $worst $check,gate]
    lappend lines [format "%s %s: %s worst %+.4f ns at %s; scan flops %s, clock gates %s" $mode $corner $check $slack \
        $name [expr {$flop eq "" ? "none" : [format %+.4f $flop]}] [expr {$gate eq "" ? "none" : [format %+.4f $gate]}]]
    if {$slack < 0} {
        lappend failures [format "%s slack %.4f ns at %s" $check $slack $name]
    }
}
if {[llength $others]} {
    lappend failures "scan_en reaches [llength $others] pins that are neither a scan enable nor a test enable, such as\
        [lindex $others 0]"
}
if {$unannotated} {
    lappend failures "$unannotated drivers of the scan_en tree have no parasitics"
}
if {!$scan_flops || !$gates} {
    lappend failures "scan_en reaches $scan_flops scan flops and $gates clock gates"
}
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
foreach line $lines {
    puts "scan_enable_report: $line"
}
if {[llength $failures]} {
    give_up "$mode $corner: [join $failures {; }]"
}
puts "scan_enable_report: PASS $mode $corner"
