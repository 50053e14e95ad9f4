# Clock power estimate

foreach name {PROJECT_DIR POWER_DB POWER_ACTIVITY} {
  if {![info exists ::env($name)]} {
    error "clock_power: set $name"
  }
}
foreach name {POWER_DB POWER_ACTIVITY} {
  if {![file isfile $::env($name)]} {
    error "clock_power: $::env($name) does not exist"
  }
}
set ::env(BUILD_DIR) [pwd]
source $::env(PROJECT_DIR)/flow/common.tcl

# Read the typical views and the layout
puts "clock_power: reading $::env(POWER_DB) at the typical corner"
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $sram_views/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(POWER_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "clock_power: $::env(POWER_DB) holds no block"
}

# Estimate the wires at the nominal capacitance, the slow estimate without its 12% spread. Clock nets take the
# 0.178 fF/um that the extracted release layout gives its clock wire, since the platform's value is a fifth lower.
source $platform_dir/setRC.tcl
set nominal [expr {1.0 / [dict get $capacitance_scale slow]}]
dict for {layer capacitance} [dict get $estimate_capacitance slow] {
  set_layer_rc -layer $layer -resistance [dict get $estimate_resistance $layer] \
    -capacitance [expr {$capacitance * $nominal}]
}
set_wire_rc -signal -resistance $estimate_signal_resistance \
  -capacitance [expr {[dict get $estimate_signal_capacitance slow] * $nominal}]
set clock_wire_capacitance 0.178E-03
set_wire_rc -clock -resistance 2.48603E-03 -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers
estimate_parasitics -placement
set_cmd_units -time ns -capacitance pF -resistance kOhm

# Annotate the workload activity by pin name
puts "clock_power: annotating $::env(POWER_ACTIVITY)"
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set scene [sta::cmd_scene]

# Walk both clocks from their ports through buffers and clock gates
proc clock_cells {port_name} {
  set cells {}
  set pending [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_|s?lgcp_)} $master]} {
        lappend cells $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}
set cells [concat [clock_cells fabric_clk] [clock_cells sample_clk]]

# Give a gate copy the activity of the annotated gate on the same enable, since the simulation never saw it
set gate_activity [dict create]
foreach inst $cells {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set output [get_pins [$inst getName]/GCLK]
  set activity [get_property $output activity]
  set enable [[[$inst findITerm GATE] getNet] getName]
  if {[lindex $activity 2] eq "user"} {
    dict set gate_activity $enable [lrange $activity 0 1]
  } else {
    dict lappend unannotated $enable $output
  }
}
set copied 0
if {[info exists unannotated]} {
  dict for {enable pins} $unannotated {
    if {![dict exists $gate_activity $enable]} {
      error "clock_power: no annotated gate shares the enable $enable"
    }
    foreach pin $pins {
      sta::set_power_pin_activity $pin {*}[dict get $gate_activity $enable]
      incr copied
    }
  }
}
puts "clock_power: [llength $cells] clock cells, $copied gate copies take the activity of their original"

# Sum internal and switching power by cell, and split the switching by the load that it charges
proc add {name value} {
  upvar 1 $name values
  set values [expr {$values + $value}]
}
set totals [dict create]
set caps [dict create wire 0.0 registers 0.0 srams 0.0 cells 0.0]
set parts [dict create wire 0.0 registers 0.0 srams 0.0 cells 0.0]
set internal 0.0
set switching 0.0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  lassign [sta::instance_power [get_cells [$inst getName]] $scene] cell_internal cell_switching
  add internal $cell_internal
  add switching $cell_switching
  lassign [expr {[dict exists $totals $master] ? [dict get $totals $master] : {0 0.0 0.0}}] count inside outside
  dict set totals $master [list [incr count] [expr {$inside + $cell_internal}] [expr {$outside + $cell_switching}]]
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [get_nets [[$output getNet] getName]]
    set shares [dict create wire [$net wire_capacitance $scene max] registers 0.0 srams 0.0 cells 0.0]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set port [$pin liberty_port]
      if {$port eq "NULL"} {
        continue
      }
      set load [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set kind cells
      if {[[$load getMaster] isBlock]} {
        set kind srams
      } elseif {[get_property $pin is_register_clock]} {
        set kind registers
      }
      dict set shares $kind [expr {[dict get $shares $kind] + [$port capacitance $scene max]}]
    }
    set total [tcl::mathop::+ {*}[dict values $shares]]
    dict for {kind cap} $shares {
      dict set caps $kind [expr {[dict get $caps $kind] + $cap}]
      if {$total > 0} {
        dict set parts $kind [expr {[dict get $parts $kind] + $cell_switching * $cap / $total}]
      }
    }
  }
}

# Report
foreach master [lsort [dict keys $totals]] {
  lassign [dict get $totals $master] count inside outside
  puts [format "clock_power: %-16s %5d cells, internal %.3f mW, switching %.3f mW" $master $count \
    [expr {$inside * 1e3}] [expr {$outside * 1e3}]]
}
dict for {kind power} $parts {
  puts [format "clock_power: switching into %-9s %.3f mW, %.3f pF" $kind [expr {$power * 1e3}] \
    [expr {[dict get $caps $kind] * 1e12}]]
}
puts [format "clock_power: clock cells internal %.3f mW, switching %.3f mW, sum %.3f mW" [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}]]
