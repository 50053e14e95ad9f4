# Clock power by part

# Read the views, layout, parasitics and workload activity that a sign-off run of the layout left in its folder
foreach name {POWER_SIGNOFF POWER_DB} {
  if {![info exists ::env($name)]} {
    error "power_split: set $name"
  }
}
set signoff $::env(POWER_SIGNOFF)
set database $::env(POWER_DB)
set power_dir $signoff/power
puts "power_split: reading the typical views, layout, SPEF and activity of $signoff"
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib {macro0 macro1 macro2} {
  read_liberty $power_dir/$lib.lib
}
read_db $database
set spef $signoff/parasitics/typ_1p20V_25C.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $power_dir/ports.sdc
# The activity file keeps its figures in the sign-off tool's namespace
namespace eval ::so {}
source $signoff/activity/activity.tcl
set scene [sta::cmd_scene]

# Read the groups of the sign-off run
set clock_cells {}
set sequential_cells {}
set handle [open $power_dir/clocks.log]
while {[gets $handle line] >= 0} {
  if {[regexp {^GROUP (\S+) (\S+)$} $line -> group name]} {
    dict set groups $name $group
  }
}
close $handle
dict for {name group} $groups {
  if {$group eq "clock"} {
    lappend clock_cells $name
  } else {
    lappend sequential_cells $name
  }
}
puts "power_split: [llength $clock_cells] clock cells, [llength $sequential_cells] registers and SRAMs"

# Split the clock cells' switching power by the capacitance that it charges
set internal 0.0
set switching 0.0
set parts [dict create wire 0.0 registers 0.0 srams 0.0 cells 0.0]
set caps [dict create wire 0.0 registers 0.0 srams 0.0 cells 0.0]
foreach name $clock_cells {
  set inst [get_cells $name]
  lassign [sta::instance_power $inst $scene] cell_internal cell_switching
  set internal [expr {$internal + $cell_internal}]
  set switching [expr {$switching + $cell_switching}]
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $output]
    if {$net eq ""} {
      continue
    }
    set wire [$net wire_capacitance $scene max]
    set shares [dict create wire $wire registers 0.0 srams 0.0 cells 0.0]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port eq "NULL"} {
        continue
      }
      set cap [$port capacitance $scene max]
      set cell [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {[[$cell getMaster] isBlock]} {
        dict set shares srams [expr {[dict get $shares srams] + $cap}]
      } elseif {[get_property $pin is_register_clock]} {
        dict set shares registers [expr {[dict get $shares registers] + $cap}]
      } else {
        dict set shares cells [expr {[dict get $shares cells] + $cap}]
      }
    }
    set total [tcl::mathop::+ {*}[dict values $shares]]
    dict for {part cap} $shares {
      dict set caps $part [expr {[dict get $caps $part] + $cap}]
      if {$total > 0} {
        dict set parts $part [expr {[dict get $parts $part] + $cell_switching * $cap / $total}]
      }
    }
  }
}
puts [format "power_split: clock cells internal %.3f mW, switching %.3f mW, sum %.3f mW" [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}]]
dict for {part power} $parts {
  puts [format "power_split: switching into %-9s %.3f mW, %.3f pF" $part [expr {$power * 1e3}] \
    [expr {[dict get $caps $part] * 1e12}]]
}

# The port nets have no driving cell in the design, so no group counts them
foreach clock {fabric_clk sample_clk} {
  set net [get_nets $clock]
  set cap [expr {[$net wire_capacitance $scene max] + [$net pin_capacitance $scene max]}]
  set density [lindex [get_property [get_ports $clock] activity] 0]
  puts [format "power_split: %s port net %.3f pF, %.3f mW at 1.2 V, counted in no group" $clock [expr {$cap * 1e12}] \
    [expr {0.5 * $cap * 1.2 * 1.2 * $density * 1e3}]]
}

# Register and SRAM power, whole, then with only the clock pins toggling
set before [dict create registers 0.0 srams 0.0]
foreach name $sequential_cells {
  set inst [get_cells $name]
  set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "srams" : "registers"}]
  dict set before $kind [expr {[dict get $before $kind] + [lindex [sta::instance_power $inst $scene] 0]}]
}
# Read every duty before the first change, since each change makes the timer propagate the activity again
set quiet {}
foreach name $sequential_cells {
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[regexp {(^|/)(CLK|A_CLK|B_CLK)$} [get_full_name $pin]] || [$pin is_pwr_gnd]} {
      continue
    }
    lappend quiet $pin [lindex [get_property $pin activity] 1]
  }
}
foreach {pin duty} $quiet {
  sta::set_power_pin_activity $pin 0 $duty
}
set after [dict create registers 0.0 srams 0.0]
foreach name $sequential_cells {
  set inst [get_cells $name]
  set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "srams" : "registers"}]
  dict set after $kind [expr {[dict get $after $kind] + [lindex [sta::instance_power $inst $scene] 0]}]
}
foreach kind {registers srams} {
  puts [format "power_split: %s internal %.3f mW, %.3f mW of it with only the clock pins toggling" $kind \
    [expr {[dict get $before $kind] * 1e3}] [expr {[dict get $after $kind] * 1e3}]]
}
