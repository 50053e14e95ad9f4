# Power recovery trial on a routed layout

# Read a final database with the ECO's corners and its extracted parasitics, size down the cells on paths with
# slack to spare, repair hold again, and write the database for a power estimate. Nothing is routed again.
foreach name {TRIAL_DB TRIAL_SPEF TRIAL_OUT TRIAL_PERCENT} {
  if {![info exists ::env($name)]} {
    error "recover_power: set $name"
  }
}
source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/settings_route.tcl
set ::clock_tree_built 1
read_db $::env(TRIAL_DB)
read_timing_views $corners
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_estimate_rc $corners
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_dont_use $dont_use_cells
remove_fillers

# Start the global router's incremental mode, whose list of changed nets a resize writes to; without it the
# resizer's first swap crashed in addDirtyNet
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach corner $corners {
  read_spef -corner $corner [string map [list CORNER $corner] $::env(TRIAL_SPEF)]
}
est::set_parasitics_src placement

# Time, recover, time again
proc figures {label} {
  puts "recover_power: $label"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
}
figures before
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -recover_power $::env(TRIAL_PERCENT) -setup_margin $eco_setup_margin
figures "after recovery"
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
figures "after hold repair"
set resized [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict incr resized "[dict get $masters $name] -> [[$inst getMaster] getName]"
  }
}
dict for {change count} $resized {
  puts "recover_power: $count $change"
}
write_db $::env(TRIAL_OUT)
