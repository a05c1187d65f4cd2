source flow/settings.tcl

# layout as written, with the kit's cut resistances
foreach lef [concat $tech_lef $cell_lef $macro_lefs] {
    read_lef $lef
}
read_def $::env(RC_LAYOUT)
set tech [ord::get_db_tech]
dict for {layer ohms} $cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
}

# parasitics of each corner from its own RC rules, as rules and SPEF pairs
foreach {rules spef} $::env(RC_RUNS) {
    extract_parasitics -ext_model_file $rules
    write_spef $spef
    puts "extract: wrote $spef from [file tail $rules]"
}
