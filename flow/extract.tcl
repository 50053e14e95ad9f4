# Palette-EP extraction

source $::env(PROJECT_DIR)/flow/common.tcl

# Extract one stage and write its parasitics for each corner. Sign-off's capacitance spreads 12% either side of
# the nominal rules, so each corner's file scales the nominal capacitance unit.
set name $::env(EXTRACT_STAGE)
read_db $build_dir/$name.odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/$name.spef
set spef_file [open $build_dir/$name.spef]
set spef_text [read $spef_file]
close $spef_file
dict for {corner scale} $capacitance_scale {
  set scaled [open $build_dir/${name}_$corner.spef w]
  puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $spef_text]
  close $scaled
}
puts "extract: $name written for [join [dict keys $capacitance_scale] {, }]"
