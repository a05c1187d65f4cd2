# Procedures that the layout scripts under flow/ and scripts/ call where a step needs a command of laypnr's own.
# The scripts keep to OpenROAD's commands otherwise; tools.mk exports this file's path as LAYOUT_HOOKS.

# Options of clock_tree_synthesis that bound the skew: laypnr's tree builder trades skew for timing unless
# -max_skew bounds it.
proc hook_tree_options {max_skew} {
    list -max_skew $max_skew
}

# A trial that can be taken back: the design, its wiring, parasitics and constraints return to what they were.
proc hook_trial_begin {} {
    begin_trial
}

proc hook_trial_undo {} {
    end_trial -undo
}

# Keeps nets to a range of routing layers (such as met1-met4) in global and detailed routing and in later repairs.
proc hook_keep_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# Opens, dead ends, rings and joints of the routed wiring, found by metal alone; returns their count.
proc hook_wiring_faults {} {
    check_wiring
}

# Names of the nets with faults in their routed wiring, from check_wiring's report; a line that can't be read fails.
proc hook_wiring_fault_nets {} {
    with_output_to_variable report {check_wiring}
    set nets {}
    foreach line [split $report \n] {
        if {[regexp {^\[INFO} $line] || [string trim $line] eq ""} {
            continue
        }
        if {![regexp {^[A-Za-z ]+? (\S+) (li1|met[1-5]|via[1-4]?|mcon) \(} $line -> net]} {
            error "hook_wiring_fault_nets: unread line of check_wiring: $line"
        }
        dict set nets $net 1
    }
    dict keys $nets
}

# Setup repair on a routed database, on the cells of failing paths alone: laypnr sizes every cell together otherwise,
# and only tries steps whose gain pays for their area at its default price of period.
proc hook_eco_setup_repair {margin} {
    set_opt_config -area_per_period 20
    repair_timing -setup -setup_margin $margin -few_cells
}

# Slew repair that buffers the nets of ports under case analysis too: laypnr leaves such a net with all its loads
# otherwise (RSZ-9702), and the test-mode select net is one of them.
proc hook_repair_slew_case_ports {slew_margin wire_length} {
    repair_design -case_ports -slew_margin $slew_margin -max_wire_length $wire_length
}
