source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set layout_def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/placed.def"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/placed_full.png"}]
read_def $layout_def

# supplies hidden so that the cells show, and the picture drawn large, since cells under a pixel are left out
save_image -width 3200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
