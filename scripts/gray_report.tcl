source flow/settings.tcl

proc give_up {message} {
    puts "gray_report: FAIL $message"
    exit 1
}

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# limits in ns
set path_limit [setting GRAY_PATH_NS 6.0]
set spread_limit [setting GRAY_SPREAD_NS 1.0]
if {![string is double -strict $path_limit] || ![string is double -strict $spread_limit]} {
    give_up "limits $path_limit and $spread_limit ns are not numbers"
}
set layout_db [setting FINAL_ODB $build_dir/final.odb]
set parasitics [expr {[info exists ::env(FINAL_SPEF)] ? $::env(FINAL_SPEF) : "$build_dir/final.spef"}]
set report_file [setting GRAY_REPORT $build_dir/gray_report.txt]
file delete $report_file
file mkdir [file dirname $report_file]
foreach input [concat $layout_db $parasitics] {
    if {![file readable $input]} {
        give_up "$input can't be read"
    }
}

# pointer width from the receiver
set rtl_file rtl/lane_rx.sv
set handle [open $rtl_file]
set rtl [read $handle]
close $handle
if {![regexp {logic\s*\[\d+:0\]\s*storage\s*\[(\d+)\]\s*;} $rtl -> entries] || $entries < 2 || $entries & ($entries - 1)} {
    give_up "$rtl_file declares no buffer of a power-of-two depth"
}
set index_bits [expr {round(log($entries) / log(2))}]
# the high-water mark and the reserved-code count cross into the core as Gray codes too, under the same bound
set pointers {write read high_water reserved}
set widths {}
foreach pointer $pointers {
    if {![regexp "logic\\s*\\\[(\\d+):0\\\]\\s*${pointer}_gray\\s*;" $rtl -> top_bit]} {
        give_up "$rtl_file declares no ${pointer}_gray"
    }
    if {$pointer in {write read} && $top_bit != $index_bits} {
        give_up "$rtl_file declares ${pointer}_gray with [expr {$top_bit + 1}] bits, where $entries entries need [expr {$index_bits + 1}]"
    }
    dict set widths $pointer [expr {$top_bit + 1}]
}

set library_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
foreach corner $corners {
    read_liberty $library_dir/sky130_fd_sc_hd__$corner.lib
}
# the SRAMs have a typical view only, used at every corner
foreach lib $macro_libs {
    read_liberty $lib
}
read_db $layout_db

# one scene per corner, functional mode
set ::clock_tree_built 1
set_mode func
foreach corner $corners {
    define_scene func_$corner -mode func -liberty [concat $library_dir/sky130_fd_sc_hd__$corner.lib $macro_libs]
}
read_sdc -mode func $func_sdc
source $platform_dir/setRC.tcl
# an empty FINAL_SPEF times the layout on placement estimates
if {$parasitics eq ""} {
    set_extraction_rules_file $platform_dir/rcx_patterns.rules
    estimate_parasitics -placement
    set parasitics "placement estimates"
} else {
    read_spef $parasitics
}

# drivers without parasitics
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $text]} {
    give_up "the parasitic annotation can't be read"
}
set unannotated {}
foreach line [split $text \n] {
    if {[regexp {^ (\S+)$} $line -> pin]} {
        dict set unannotated $pin 1
    }
}

# matching registers by the bit in their name
proc registers_by_bit {pattern name_rule} {
    set found {}
    foreach cell [get_cells -quiet $pattern] {
        set name [get_full_name $cell]
        if {[regexp $name_rule $name -> bit]} {
            dict lappend found $bit $name
        }
    }
    return $found
}

# Gray registers and first stages of each pointer
set lanes {0 1 2 3}
set bits {}
set setup_failures {}
foreach lane $lanes {
    set receiver "g_lane\\\[$lane\\\]\\.u_lane_rx"
    foreach pointer $pointers {
        set source [expr {$pointer ne "read" ? "lane${lane}_clk" : "core_clk"}]
        set target [expr {$pointer ne "read" ? "core_clk" : "lane${lane}_clk"}]
        set width [dict get $widths $pointer]
        set launches [registers_by_bit "g_lane\[$lane\].u_lane_rx.${pointer}_gray*" \
            "^$receiver\\.${pointer}_gray\\\[(\\d+)\\\](\\$\\S*)?\$"]
        set captures [registers_by_bit "g_lane\[$lane\].u_lane_rx.g_${pointer}_sync*stage*" \
            "^$receiver\\.g_${pointer}_sync\\\[(\\d+)\\\]\\.u_sync\\.stage\\\[0\\\](\\$\\S*)?\$"]
        set label "lane $lane $pointer pointer"
        if {![dict size $launches] || ![dict size $captures]} {
            lappend setup_failures "$label: [dict size $launches] Gray registers and [dict size $captures] first stages found"
        } elseif {[lsort -integer [dict keys $launches]] ne [lsort -integer [dict keys $captures]] || [dict size $launches] != $width} {
            lappend setup_failures "$label: Gray register bits [lsort -integer [dict keys $launches]] and first stage bits\
                [lsort -integer [dict keys $captures]], where $rtl_file gives $width bits"
        }
        dict for {bit names} $launches {
            if {[llength $names] != 1} {
                lappend setup_failures "$label bit $bit: [llength $names] Gray registers ([join $names {, }])"
            }
        }
        dict for {bit names} $captures {
            if {[llength $names] != 1} {
                lappend setup_failures "$label bit $bit: [llength $names] first stages ([join $names {, }])"
            }
        }
        foreach bit [lsort -integer [dict keys $launches]] {
            if {[dict exists $captures $bit]} {
                lappend bits [list $lane $pointer $bit $source $target [lindex [dict get $launches $bit] 0] \
                    [lindex [dict get $captures $bit] 0]]
            }
        }
    }
}

# the path of the set_max_delay -ignore_clock_latency check runs from the launching clock pin to D without latency,
# and the arrival at D is taken with the launching clock's latency, the latest of rise and fall
proc measure {launch capture source target scene} {
    set clock_pin [get_pins -quiet $launch/CLK]
    set data_pin [get_pins -quiet $capture/D]
    if {[llength $clock_pin] != 1 || [llength $data_pin] != 1} {
        error "no pin $launch/CLK or $capture/D"
    }
    with_output_to_variable text [list report_checks -path_delay max -from $clock_pin -to $data_pin -scenes $scene \
        -format full -digits 4 -no_line_splits]
    if {![regexp {data arrival time} $text]} {
        error "no timed path"
    }
    if {![regexp -line {^Path Group: path delay$} $text] || ![regexp -line {^\s*[-0-9.]+\s+[-0-9.]+\s+max_delay$} $text] || \
        [regexp {clock network delay} $text]} {
        error "the path is not timed by a set_max_delay -ignore_clock_latency check"
    }
    set clocks [lmap {match clock} [regexp -all -inline {clocked by (\S+)\)} $text] {set clock}]
    if {$clocks ne [list $source $target]} {
        error "the path runs between [join $clocks { and }], not from $source to $target"
    }
    foreach {match pin} [regexp -all -inline -line {^\s*[-0-9.]+\s+[-0-9.]+ [v^] (\S+) \(} $text] {
        if {[dict exists $::unannotated $pin]} {
            error "$pin has no parasitics"
        }
    }
    set start ""
    foreach line [split $text \n] {
        if {[string first " $launch/CLK (" $line] >= 0} {
            scan $line %f%f delay start
            break
        }
    }
    if {$start eq "" || ![regexp -line {^\s+([-0-9.]+)\s+data arrival time$} $text -> end] || \
        ![regexp -line {^\s+([-0-9.]+)\s+slack \(} $text -> slack]} {
        error "the path report can't be read"
    }
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $data_pin]
    if {![regexp "\\($source \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
        error "no arrival from $source"
    }
    set arrivals [lsearch -all -inline -not [list $rise_late $fall_late] ---]
    if {![llength $arrivals]} {
        error "no arrival from $source"
    }
    list [expr {$end - $start}] [tcl::mathfunc::max {*}$arrivals] $slack
}

set figures {}
set failures $setup_failures
foreach corner $corners {
    foreach entry $bits {
        lassign $entry lane pointer bit source target launch capture
        if {[catch {measure $launch $capture $source $target func_$corner} result]} {
            lappend failures "$corner lane $lane $pointer pointer bit $bit ($launch to $capture): $result"
        } else {
            dict set figures $corner $lane $pointer $bit $result
        }
    }
}

# rows of pointers and corners
set lines {}
lappend lines [format "%-13s %4s %-10s %4s %9s %4s %6s %9s %8s %8s %6s %8s %-6s" \
    corner lane pointer bits path bit limit slack spread earliest latest limit result]
foreach corner $corners {
    foreach lane $lanes {
        foreach pointer $pointers {
            set row_bits {}
            foreach entry $bits {
                lassign $entry entry_lane entry_pointer bit
                if {$entry_lane == $lane && $entry_pointer eq $pointer && [dict exists $figures $corner $lane $pointer $bit]} {
                    lappend row_bits $bit
                }
            }
            set label "$corner lane $lane $pointer pointer"
            set result FAIL
            if {![llength $row_bits]} {
                lappend lines [format "%-13s %4d %-10s %4d %9s %4s %6.2f %9s %8s %8s %6.2f %-6s" \
                    $corner $lane $pointer 0 - - $path_limit - - - $spread_limit $result]
                lappend failures "$label: no bit timed"
                continue
            }
            set paths {}
            set arrivals {}
            set slacks {}
            foreach bit $row_bits {
                lassign [dict get $figures $corner $lane $pointer $bit] path arrival slack
                lappend paths [list $bit $path]
                lappend arrivals [list $bit $arrival]
                lappend slacks $slack
            }
            lassign [lindex [lsort -real -decreasing -index 1 $paths] 0] worst_bit worst_path
            set arrivals [lsort -real -index 1 $arrivals]
            lassign [lindex $arrivals 0] earliest_bit earliest
            lassign [lindex $arrivals end] latest_bit latest
            set least_slack [tcl::mathfunc::min {*}$slacks]
            set spread [expr {$latest - $earliest}]
            set passed [expr {[llength $row_bits] == [dict get $widths $pointer]}]
            if {$worst_path > $path_limit} {
                set passed 0
                lappend failures [format "%s bit %d: path %.3f ns over %.2f ns" $label $worst_bit $worst_path $path_limit]
            }
            if {$spread > $spread_limit} {
                set passed 0
                lappend failures [format "%s: spread %.3f ns over %.2f ns, from bit %d at %.3f ns to bit %d at %.3f ns" \
                    $label $spread $spread_limit $earliest_bit $earliest $latest_bit $latest]
            }
            if {$passed} {
                set result pass
            }
            lappend lines [format "%-13s %4d %-10s %4d %9.3f %4d %6.2f %9.3f %8.3f %8d %8d %6.2f %-6s" $corner $lane $pointer \
                [llength $row_bits] $worst_path $worst_bit $path_limit $least_slack $spread $earliest_bit $latest_bit \
                $spread_limit $result]
        }
    }
}
lappend lines "path: launching clock pin to first stage D, latest of rise and fall, without clock latency, at the worst bit"
lappend lines "slack: least over the bits, of the set_max_delay check in the constraints, with the setup time"
lappend lines "spread: latest less earliest arrival at the first stages' D pins, with the launching clock's latency"
lappend lines "times in ns, layout $layout_db, parasitics $parasitics"

# rows of bits
lappend lines ""
lappend lines [format "%4s %-10s %3s %s" lane pointer bit [join [lmap corner $corners {format "%17s" $corner}] ""]]
foreach entry $bits {
    lassign $entry lane pointer bit source target launch capture
    set columns {}
    foreach corner $corners {
        if {[dict exists $figures $corner $lane $pointer $bit]} {
            lassign [dict get $figures $corner $lane $pointer $bit] path arrival
            lappend columns [format "%8.3f %8.3f" $path $arrival]
        } else {
            lappend columns [format "%8s %8s" - -]
        }
    }
    lappend lines [format "%4d %-10s %3d  %s  %s to %s" $lane $pointer $bit [join $columns " "] $launch $capture]
}
lappend lines "each corner: path and arrival at D, in ns"

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

foreach failure $failures {
    puts "gray_report: FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "gray_report: every Gray pointer within $path_limit ns of path and $spread_limit ns of spread at [join $corners {, }]"
