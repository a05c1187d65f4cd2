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
