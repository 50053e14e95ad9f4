# Palette-EP global placement

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 4_grid

# Place
global_placement -density $place_density -routability_driven
report_design_area

save_stage 5_1_global_place
