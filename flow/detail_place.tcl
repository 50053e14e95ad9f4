# Palette-EP detailed placement

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 5_2_scan_chains
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Repair slew, capacitance and fanout, scan enables included
with_scan_enables_free {
  repair_design
}
global_connect

# Repair setup by sizing and buffering, before the clock tree exists
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence $repair_moves -max_passes 200
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage 5_3_detail_place

# Report timing at the slow corner
estimate_parasitics -placement
file mkdir $build_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/5_3_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/5_3_hold.rpt
report_tns
report_design_area
