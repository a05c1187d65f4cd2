source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# only the nets that the change routed again keep their wires, drawn over the cells of its spare groups' region
set handle [open $::env(PICTURE_NETS)]
set changed [split [string trim [read $handle]] \n]
close $handle
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && [$net getName] ni $changed} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -area $::env(PICTURE_AREA) -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(PICTURE)
