source flow/settings.tcl
source flow/scenes.tcl
read_db $build_dir/placed.odb

# each tied SRAM pin gets a tie cell of its own beside it, in place of the buffered tie nets that placement strung
# across the core. No constraint is read yet, so only pins tied in the netlist count as constant
set block [ord::get_db_block]
set tie_master [[ord::get_db] findMaster sky130_fd_sc_hd__conb_1]
set loose_nets {}
set tie_count 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    foreach iterm [$macro getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set value [sta::pin_sim_logic_value [get_pins [$macro getName]/[[$iterm getMTerm] getName]]]
        if {$value ni {0 1}} {
            continue
        }
        set name tie_[regsub -all {[^A-Za-z0-9]+} [$macro getName]_[[$iterm getMTerm] getName] _]
        set tie [odb::dbInst_create $block $tie_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm [expr {$value ? "HI" : "LO"}]] connect $net
        dict set loose_nets [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $net
        lassign [$iterm getAvgXY] - x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        incr tie_count
    }
}
puts "cts: $tie_count SRAM pins tied off by tie cells of their own"

# tie drivers left unused
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return 0
            }
        }
    }
    return 1
}

foreach name [dict keys $loose_nets] {
    set net [$block findNet $name]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set driver [$driver getInst]
        if {![regexp {__(conb|buf|inv|clkbuf|clkinv)_[0-9]+$} [[$driver getMaster] getName]] || ![drives_nothing $driver]} {
            break
        }
        set upper NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set upper [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upper
    }
}
global_connect

read_mode func $func_sdc
set_mode func
# scan enable free, so that repair reaches its tree; the test modes time it as a tester input for hold
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
# tie and and2_0 padding
set_placement_padding -masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0} -left 1 -right 1

# rising clock arrival, midway between early and late
proc clock_arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# clock muxes fixed beside their ports
set clock_ports {core_clk lane0_clk lane1_clk lane2_clk lane3_clk hclk}
set core_box [$block getCoreArea]
set roots {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    set mux [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match *mux2* [[$mux getMaster] getName]]} {
        error "cts: $port does not feed exactly one clock mux"
    }
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - [[$mux getMaster] getWidth]) / 2}]
    set x [expr {max([$core_box xMin], min($x, [$core_box xMax] - [[$mux getMaster] getWidth]))}]
    $mux setOrient R0
    $mux setLocation $x [$core_box yMin]
    dict set roots $port $mux
}

# repair of the test nets, which now reach further. test_mode is freed for it, since repair leaves nets alone that the
# functional constraints hold constant
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
set dbu [$block getDbUnitsPerMicron]
dict for {port mux} $roots {
    $mux setPlacementStatus FIRM
    set_dont_touch [get_cells [$mux getName]]
    lassign [$mux getLocation] x y
    puts [format "cts: root of %s at %.2f %.2f" $port [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# a buffer or inverter taken out, its loads moved to the net that drives it
proc remove_buffer {buffer} {
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            set input [$iterm getNet]
        } elseif {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

# test clock distribution
# The test clock's port buffer drives the core clock mux's test input and one branch for the muxes on each side of it,
# with a repeater every test_clock_step um. Repair had strung the net as three inverters in series, which took the
# test clock 2.15 ns from its pin through the core mux at the slow corner, against 0.41 ns for core_clk, and so past
# the insertion limit. The lane and hclk muxes get their delay from the balancing below.
set test_clock_buffer sky130_fd_sc_hd__clkbuf_16
set test_branch_buffer sky130_fd_sc_hd__clkbuf_8
set test_clock_step 500.0
set scan_bterm [$block findBTerm scan_clk]
set port_buffer [[lindex [[$scan_bterm getNet] getITerms] 0] getInst]
set test_net [[$port_buffer findITerm X] getNet]
set mux_cells [get_cells [lmap mux [dict values $roots] {$mux getName}]]
unset_dont_touch $mux_cells
set test_pins {}
set pending [list $test_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst in [dict values $roots]} {
            lappend test_pins $iterm
        } elseif {[regexp {__(buf|inv|clkbuf|clkinv)_[0-9]+$} [[$inst getMaster] getName]]} {
            remove_buffer $inst
            lappend pending $net
            break
        } else {
            error "cts: the test clock reaches [$inst getName] ([[$inst getMaster] getName]), which is no clock mux"
        }
    }
    set pending [lsort -unique $pending]
}
set test_pins [lsort -unique $test_pins]
if {[llength $test_pins] != [dict size $roots]} {
    error "cts: the test clock reaches [llength $test_pins] clock mux pins, where there are [dict size $roots] roots"
}
$port_buffer swapMaster [[ord::get_db] findMaster $test_clock_buffer]
$test_net rename test_clock_root
lassign [$port_buffer getLocation] port_x port_y
set core_mux [dict get $roots core_clk]
proc test_branch {name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $::test_branch_buffer] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}
set branches 0
foreach side {west east} {
    set side_pins {}
    foreach iterm $test_pins {
        lassign [$iterm getAvgXY] - x y
        if {[$iterm getInst] ne $core_mux && (($side eq "west") == ($x < $port_x))} {
            lappend side_pins [list $iterm [expr {abs($x - $port_x) / double($dbu)}]]
        }
    }
    if {![llength $side_pins]} {
        continue
    }
    set driver [test_branch test_clock_$side $port_x $port_y]
    [$driver findITerm A] connect $test_net
    set reach 0.0
    foreach pin [lsort -real -index 1 $side_pins] {
        lassign $pin iterm distance
        if {$distance - $reach > $test_clock_step} {
            set reach [expr {$reach + $test_clock_step}]
            set step [expr {round($reach * $dbu) * ($side eq "west" ? -1 : 1)}]
            set repeater [test_branch test_clock_${side}_[expr {round($reach)}] [expr {$port_x + $step}] $port_y]
            [$repeater findITerm A] connect [[$driver findITerm X] getNet]
            set driver $repeater
        }
        $iterm disconnect
        $iterm connect [[$driver findITerm X] getNet]
    }
    incr branches
}
[$core_mux findITerm A1] disconnect
[$core_mux findITerm A1] connect $test_net
detailed_placement
set_dont_touch $mux_cells
set_dont_touch [get_cells [list [$port_buffer getName] test_clock_*]]
puts "cts: test clock from a [string map {sky130_fd_sc_hd__ {}} $test_clock_buffer] at its port to the core mux and\
    $branches branches of [llength [get_cells test_clock_*]] buffers"

# clock trees
# each option set is tried and taken back, and the one that clocks the last core register earliest at the slow corner
# is built, since the insertion swings by up to 0.9 ns with these options
set max_skew 0.3
set clock_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8}
set tree_options [list {} {-sink_clustering_size 32} [list -buf_list $clock_cells]]
set best_latest {}
foreach options $tree_options {
    hook_trial_begin
    estimate_parasitics -placement
    clock_tree_synthesis {*}[hook_tree_options $max_skew] {*}$options
    estimate_parasitics -placement
    set times [lmap pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {clock_arrival $pin func_$slow_corner}]
    set latest [tcl::mathfunc::max {*}[lsearch -all -inline -not $times {}]]
    hook_trial_undo
    puts [format "cts: tree with {%s}, last core register at %.3f ns" $options $latest]
    if {$best_latest eq "" || $latest < $best_latest} {
        set best_latest $latest
        set best_options $options
    }
}
estimate_parasitics -placement
clock_tree_synthesis {*}[hook_tree_options $max_skew] {*}$best_options
puts "cts: tree built with {$best_options}"
report_cts

# a clock left without a tree gets a buffer at its root, since sign-off fails a clock of few registers with no tree
set tree_buffer sky130_fd_sc_hd__clkbuf_4
dict for {port mux} $roots {
    set root_net [[$mux findITerm X] getNet]
    set buffered 0
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal]} {
            set cell [lindex [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]] 0]
            if {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])} {
                set buffered 1
            }
        }
    }
    if {!$buffered} {
        unset_dont_touch [get_cells [$mux getName]]
        insert_buffer -net [get_nets [$root_net getName]] -buffer_cell $tree_buffer \
            -buffer_name ${port}_root_buffer -net_name ${port}_root
        set_dont_touch [get_cells [$mux getName]]
        puts "cts: $port has [llength [all_registers -clock [get_clocks $port] -clock_pins]] registers and no tree, buffered at its root"
    }
}

# constraints on the built trees
set ::clock_tree_built 1
read_mode func $func_sdc
set_mode func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc move_pin {iterm net} {
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
}

proc insert_delay {pin cell name} {
    # names are made plain, since one with brackets came back from the router with escapes that the SPEF reader
    # refuses
    set name [regsub -all {[^A-Za-z0-9_]+} $name _]
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $name -net_name $name]]
    estimate_parasitics -placement
    return $buffer
}

proc remove_delay {buffer} {
    remove_buffer $buffer
    estimate_parasitics -placement
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SRAM clocks against their registers
set sram_balance 0.15
set delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s50_1}
set register_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![[$inst getMaster] isBlock]} {
        dict set register_clocks [$inst getName] $pin
    }
}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
        continue
    }
    set name [$macro getName]
    set clock_pin [get_pins $name/clk0]
    set talking {}
    foreach pin [get_fanin -to [get_pins "$name/addr0* $name/din0* $name/wmask0* $name/csb0 $name/web0"] -startpoints_only] {
        if {[sta::object_type $pin] eq "Pin" && [dict exists $register_clocks [set owner [[sta::sta_to_db_inst [$pin instance]] getName]]]} {
            dict set talking $owner [dict get $register_clocks $owner]
        }
    }
    foreach pin [get_fanout -from [get_pins "$name/dout0*"] -endpoints_only] {
        if {[sta::object_type $pin] eq "Pin" && [dict exists $register_clocks [set owner [[sta::sta_to_db_inst [$pin instance]] getName]]]} {
            dict set talking $owner [dict get $register_clocks $owner]
        }
    }
    set times [lsearch -all -inline -not [lmap pin [dict values $talking] {clock_arrival $pin func_$slow_corner}] {}]
    if {![llength $times]} {
        puts "cts: $name talks to no register"
        continue
    }
    set target [mean $times]
    set offset [expr {[clock_arrival $clock_pin func_$slow_corner] - $target}]
    set before $offset
    set iterm [$macro findITerm clk0]
    set leaf [$iterm getNet]

    # early clock, best delay cell in front
    if {$offset < -$sram_balance} {
        set best {}
        foreach cell $delay_cells {
            set buffer [insert_delay $clock_pin $cell ${name}_clock_delay]
            set trial [expr {[clock_arrival $clock_pin func_$slow_corner] - $target}]
            remove_delay $buffer
            if {abs($trial) < abs($offset)} {
                set offset $trial
                set best $cell
            }
        }
        if {$best ne ""} {
            set_dont_touch [get_cells [[insert_delay $clock_pin $best ${name}_clock_delay] getName]]
        }
    }

    # late clock, pin moved up the tree
    set net $leaf
    set inverted 0
    while {$offset > $sram_balance && $net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [lindex [get_lib_cells -of_objects [get_cells [[$driver getInst] getName]]] 0]
        if {[$cell is_inverter]} {
            set inverted [expr {!$inverted}]
        } elseif {![$cell is_buffer]} {
            break
        }
        set net [input_net [$driver getInst]]
        if {$inverted} {
            continue
        }
        move_pin $iterm $net
        set trial [expr {[clock_arrival $clock_pin func_$slow_corner] - $target}]
        if {abs($trial) >= abs($offset)} {
            move_pin $iterm $leaf
            break
        }
        set offset $trial
        set leaf $net
    }
    puts [format "cts: %s clock %+.3f ns from the mean of its %d registers, %+.3f as built" $name $offset [llength $times] $before]
}

# setup repair with the functional constraints alone, since with the shift mode read it leaves paths open that it
# closes otherwise
estimate_parasitics -placement
report_slack "cts before repair"
repair_timing -setup

# delay cells on the test input of each faster clock mux bring its registers to the mean arrival of the core tree.
# In shift and capture one test clock reaches every root, and crossings and port budgets see the roots as one tree
set shift_balance 0.15
read_mode shift $shift_sdc
set_mode shift
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set root_registers {}
set_mode func
dict for {port mux} $roots {
    dict set root_registers $port [all_registers -clock [get_clocks $port] -edge_triggered -clock_pins]
}
set_mode shift

proc root_mean {port} {
    mean [lsearch -all -inline -not [lmap pin [dict get $::root_registers $port] {clock_arrival $pin shift_$::slow_corner}] {}]
}

set target [root_mean core_clk]
dict for {port mux} $roots {
    if {$port eq "core_clk"} {
        continue
    }
    set test_pin [get_pins [$mux getName]/A1]
    unset_dont_touch [get_cells [$mux getName]]
    set gap [expr {$target - [root_mean $port]}]
    set before $gap
    while {$gap > $shift_balance} {
        set best {}
        foreach cell $delay_cells {
            set buffer [insert_delay $test_pin $cell ${port}_test_delay]
            set trial [expr {$target - [root_mean $port]}]
            remove_delay $buffer
            if {abs($trial) < abs($gap)} {
                set gap $trial
                set best $cell
            }
        }
        if {$best eq ""} {
            break
        }
        set_dont_touch [get_cells [[insert_delay $test_pin $best ${port}_test_delay] getName]]
    }
    set_dont_touch [get_cells [$mux getName]]
    puts [format "cts: %s in shift mode %+.3f ns from the core tree, %+.3f as built" $port [expr {-$gap}] [expr {-$before}]]
}
# the test clock's nets kept from later repair, with their balance
set_dont_touch [get_nets test_clock_*]
set_mode func

# capture mode, balanced as shift
read_mode capture $capture_sdc
set_mode capture
set_propagated_clock [all_clocks]
set_mode func

# hold repair in every mode
set hold_margin 0.1
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_slack cts
foreach corner $corners {
    report_clock_latency -scenes func_$corner
}
report_design_area
foreach scene [sta::scenes] {
    report_checks -path_delay max -scenes [$scene name] -group_path_count 3 -format end
    report_checks -path_delay min -scenes [$scene name] -group_path_count 3 -format end
}
report_checks -path_delay max -scenes func_$slow_corner -fields {slew cap fanout}

write_db $build_dir/cts.odb
