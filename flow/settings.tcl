# views
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/srch"}]
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set macro_lefs [lsort [glob $build_dir/views/*.lef]]
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set macro_libs [lsort [glob $build_dir/views/*.lib]]
set func_sdc constraints/func.sdc
set dont_use {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sedf*}

# floorplan outline, on the site and row grid
set site unithd
set die_area {0 0 2987.24 1841.44}
set core_area {10.12 10.88 2977.12 1830.56}
# share of the core outside the macros and their halos that the cells fill at the start
set utilization 0.55

# macro halos beside and above and below each macro
# The data pins face channel A and the south band, and with halos of 10 and then 30 um the first global routes
# overflowed along these faces and at the ends of the channels.
set macro_halo {20.0 40.0}
# least channel where port-0 controls face it, where only port-1 ties face it, and to a core edge
set least_control 40.0
set least_tie 20.0
set least_edge 14.0
# highest cell density in channel A, in percent
set channel_density 15
# SRAM top edges 0.8 and 1.5 um above a multiple of 6.9 um routed, and 2.5 and 3.6 um overflowed
set top_edge_pitch 6.9
set top_edge_offset 1.15
set top_edge_tolerance 0.35

# macro kinds, found by master and instance path, in the order of their index
set macro_kinds {
    capture {sky130_sram_2kbyte_1rw1r_32x512_8 *capture_ram*}
    energy  {sky130_sram_2kbyte_1rw1r_32x512_8 *energy_ram*}
    cg      {sky130_sram_1kbyte_1rw1r_32x256_8 *cg_ram*}
    ps      {sky130_sram_1kbyte_1rw1r_32x256_8 *ps_ram*}
    rq      {sky130_sram_1kbyte_1rw1r_32x256_8 *rq_ram*}
}

# tiers from north to south, each its number and then its macros west to east: kind, index, orientation and lower
# left corner in um. Neighbours alternate, so that each pair shares one control channel and the next pair one tie
# channel.
set tiers {
    {1
        {capture 0 MY     24.38 1392.64}
        {capture 1 R0    763.60 1392.64}
        {capture 2 MY   1483.04 1392.64}
        {energy 0 R0    2222.26 1392.64}
    }
    {2
        {capture 3 R180   24.38  867.68}
        {capture 4 MX    763.60  867.68}
        {capture 5 R180 1483.04  867.68}
        {energy 1 MX    2266.42  867.68}
    }
    {3
        {energy 2 MY     644.00  391.68}
        {cg 0 R0        1407.14  410.72}
        {ps 0 MY        1923.26  410.72}
        {rq 0 R0        2483.08  410.72}
    }
}

# port-0 controls lie on the west edge in R0 and MX, and on the east edge in MY and R180
proc control_side {orientation} {
    expr {$orientation in {R0 MX} ? "west" : "east"}
}

# taps and pins
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_file constraints/pins.txt
set pin_layer met2
set pin_size {0.28 2.0}
set pin_gap_slots 6
set pin_corner 40.0

# power grid
set rail_width 0.48
set strap_layers {met4 met5}
set strap_width 1.6
set strap_pitch {100.0 60.0}
set strap_offset {50.0 30.0}
set macro_cells {sky130_sram_.*}

# scan: chains of each clock root, numbered in this order from scan_in[0]
set scan_domains {core_clk 16 lane0_clk 1 lane1_clk 1 lane2_clk 1 lane3_clk 1 hclk 1}
set sync_first_stage {\.stage\\?\[0\\?\]}
set scan_band 60.0

# placement
set signal_layers met1-met5
set clock_layers met3-met5
# Room kept on met1 and met2 for pin access. The edges that overflowed with 0.45 and 0.35 lay where cells fill
# half the rows or less, and the detailed router needed as many passes with the smaller reservation.
set layer_adjustment {met1 0.30 met2 0.25 met3 0.1 met4 0.1 met5 0.1}
set place_density 0.75
# highest cell density in the pocket at the open west end of tier 3, in percent
set pocket_density 65
# highest cell density in the first rows along the south pins, in percent, and their height in um
set south_rows_density 60
set south_rows_height 100.0
# routing demand over capacity that the placer aims at as it makes room in crowded places
set routing_target 0.8

# spare groups for metal-only changes
# total count, pitch of the first grid and reach to every core_clk register, in um
set spare_groups 70
set spare_grid 240.0
set spare_reach 200.0
# highest global-route usage on met1 to met3 in or beside a group's gcells, in the routing stage's route and, with
# margin, in the first placement's
set spare_usage 0.9
set spare_usage_first 0.8
# least distance between groups, and how far a group may move from its point to a less crowded place, in um
set spare_spacing 60.0
set spare_search 40.0
# no group in the first rows along the south pins, where the port buffers and reset synchronizers are fixed
set spare_edge 25.0
# groups of the other clock domains, each domain as its name in the group names, its clock port and the instance
# prefixes of the registers that each of its first groups stands beside
# The reset synchronizers stand beside their reset pins, so a domain whose registers lie farther than the reach from
# these groups gets more of them.
set spare_domains {
    hclk  {hclk {u_ahb_port. u_core_reset_to_hclk.}}
    lane0 {lane0_clk {g_lane[0].u_lane_rx.}}
    lane1 {lane1_clk {g_lane[1].u_lane_rx.}}
    lane2 {lane2_clk {g_lane[2].u_lane_rx.}}
    lane3 {lane3_clk {g_lane[3].u_lane_rx.}}
}
# cells of a group, each as name and master, in two rows
set spare_rows {
    {sdfrtp sdfrtp_2 sdfstp sdfstp_2 inv_0 inv_2 inv_1 inv_2}
    {tie conb_1 nand2_0 nand2_2 nand2_1 nand2_2 nor2_0 nor2_2 nor2_1 nor2_2 a21oi a21oi_2 o21ai o21ai_2 mux2 mux2_2 xor2 xor2_2}
}
# the same in four rows of about 15 um, for the narrow channels
set spare_rows_narrow {
    {sdfstp sdfstp_2 inv_0 inv_2}
    {sdfrtp sdfrtp_2 inv_1 inv_2}
    {tie conb_1 nand2_0 nand2_2 nand2_1 nand2_2 nor2_0 nor2_2 nor2_1 nor2_2 a21oi a21oi_2}
    {o21ai o21ai_2 mux2 mux2_2 xor2 xor2_2}
}

# extraction
# Cut resistances in ohms, from the RESISTANCE of each cut layer in the kit's sky130_fd_sc_hd__nom.tlef
# (libs.ref/sky130_fd_sc_hd/techlef). The platform's technology LEF gives the cuts none, and sign-off sets these
# values at every corner.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# options that only the layout tool takes, from its make include
set improve_options [expr {[info exists ::env(IMPROVE_PLACEMENT_OPTIONS)] ? $::env(IMPROVE_PLACEMENT_OPTIONS) : ""}]
set route_options [expr {[info exists ::env(GLOBAL_ROUTE_OPTIONS)] ? $::env(GLOBAL_ROUTE_OPTIONS) : ""}]
# procedures for the steps that need the layout tool's own commands (hook_*), from its make include
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}
