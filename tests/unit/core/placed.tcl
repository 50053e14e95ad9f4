# Timing of the engine cluster in the placed design
source $::env(PROJECT_DIR)/flow/common.tcl
set database $::env(CHECK_DB)
puts "placed: reading $database"
read_db $database
read_timing_views
read_constraints $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# list the worst register groups that start or end in the cluster
source [file dirname [info script]]/paths.tcl
set paths [find_timing_paths -path_group fabric_clk -path_delay max -group_path_count 20000 \
  -endpoint_path_count 1 -slack_max 2.0]
puts "placed: cluster register groups below 2 ns of slack"
set worst [report_register_groups $paths u_core. 2.0]
puts [format "placed: worst cluster slack %.3f" $worst]
