source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set rules $::env(VIEW_RULES)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $build_dir/final.odb

# parasitics from the corner's own RC rules
extract_parasitics -ext_model_file $rules
write_spef $handoff_dir/srch_$corner.spef
puts "extract: wrote $handoff_dir/srch_$corner.spef from [file tail $rules]"
