# Workload power of a tree stage on the placement estimate

# Read a database of the tree stage or later with sign-off's typical views, its activity and its port loads,
# estimate the wires from the placement, and print the power of the tree buffers, clock gates and registers
foreach name {TRIAL_DB SIGNOFF_DIR} {
  if {![info exists ::env($name)]} {
    error "tree_power: set $name"
  }
}
set power_dir $::env(SIGNOFF_DIR)/power
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $power_dir/macro*.lib] {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
namespace eval ::so {}
source $::env(SIGNOFF_DIR)/activity/activity.tcl

# With TRIAL_SPARES_STILL set, hold the spare flops' clock pins and the spare gates' outputs still, as the
# functional mode does once the gates are in
if {[info exists ::env(TRIAL_SPARES_STILL)]} {
  foreach pin [get_pins -quiet {clock_gate_spare_g*/GCLK spare_g*_flop_*/CLK}] {
    set_power_activity -pins $pin -density 0 -duty 0
  }
}

# Sum the instances by kind: tree buffers by their level, clock gates, registers and the rest
set scene [sta::cmd_scene]
set sums [dict create]
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[regexp {^(clkbuf_[a-z]+|delaybuf_[a-z]+)} $name -> level]} {
    set kind "$level $cell"
  } elseif {$cell eq "sg13g2_slgcp_1"} {
    set kind "clock gates"
  } elseif {[string match sg13g2_sdf* $cell]} {
    set kind registers
  } else {
    set kind other
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  dict incr counts $kind
  set before [expr {[dict exists $sums $kind] ? [dict get $sums $kind] : 0.0}]
  dict set sums $kind [expr {$before + $total}]
}

# Print each kind and the tree's total
set tree 0.0
set all 0.0
foreach kind [lsort [dict keys $sums]] {
  set power [dict get $sums $kind]
  puts [format "tree_power: %-36s %5d cells %8.4f mW" $kind [dict get $counts $kind] [expr {$power * 1e3}]]
  if {[regexp {^(clkbuf|delaybuf)} $kind]} {
    set tree [expr {$tree + $power}]
  }
  set all [expr {$all + $power}]
}
puts [format "tree_power: tree buffers %.4f mW, all instances %.4f mW" [expr {$tree * 1e3}] [expr {$all * 1e3}]]
