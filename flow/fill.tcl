# Palette-EP fill

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
open_stage 6_4_detail_route $corners

# Fill the rows with plain fill, since decap cells break M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose
save_stage 6_5_fill
write_def $build_dir/6_5_fill.def
