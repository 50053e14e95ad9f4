# Workload power of a routed database

# Read a database with sign-off's typical views, the extracted typical parasitics of its layout, its port loads
# and its workload activity, as sign-off's power step does, and print the total and the sum of each master
foreach name {TRIAL_DB TRIAL_SPEF SIGNOFF_DIR} {
  if {![info exists ::env($name)]} {
    error "power_estimate: set $name"
  }
}
set power_dir $::env(SIGNOFF_DIR)/power
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $power_dir/macro*.lib] {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
read_spef $::env(TRIAL_SPEF)
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $::env(SIGNOFF_DIR)/activity/activity.tcl

# Sum by master
proc lookup_sum {sums cell} {
  return [expr {[dict exists $sums $cell] ? [dict get $sums $cell] : 0.0}]
}
set scene [sta::cmd_scene]
set sums [dict create]
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [lindex [sta::instance_power $inst $scene] 3]
  dict set sums $cell [expr {[lookup_sum $sums $cell] + $power}]
  set total [expr {$total + $power}]
}
foreach cell [lsort [dict keys $sums]] {
  puts [format "power_estimate: %-34s %9.4f mW" $cell [expr {[dict get $sums $cell] * 1e3}]]
}
puts [format "power_estimate: total %.4f mW" [expr {$total * 1e3}]]
