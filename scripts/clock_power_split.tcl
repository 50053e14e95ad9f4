# Clock power by part

proc say {message} {
  puts "power_split: $message"
  flush stdout
}

# Read the views, layout, parasitics and workload activity that a sign-off run of the layout left in its folder.
# With POWER_TABLE set, every instance's kind and power also go into that table, for scripts/power_breakdown.py.
foreach name {POWER_SIGNOFF POWER_DB} {
  if {![info exists ::env($name)]} {
    error "power_split: set $name"
  }
}
set signoff $::env(POWER_SIGNOFF)
set database $::env(POWER_DB)
set table_file [expr {[info exists ::env(POWER_TABLE)] ? $::env(POWER_TABLE) : ""}]
set power_dir $signoff/power
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set spef $signoff/parasitics/typ_1p20V_25C.spef
set inputs [list $cell_lib $database $spef $power_dir/ports.sdc $power_dir/clocks.log $signoff/activity/activity.tcl]
foreach lib {macro0 macro1 macro2} {
  lappend inputs $power_dir/$lib.lib
}
if {$table_file ne ""} {
  if {![info exists ::env(POWER_SYNTH)]} {
    error "power_split: set POWER_SYNTH to the synthesized netlist for the kinds of POWER_TABLE"
  }
  lappend inputs $::env(POWER_SYNTH)
}
foreach path $inputs {
  if {![file isfile $path]} {
    error "power_split: FAIL $path does not exist"
  }
}
say "reading the typical views, layout, SPEF and activity of $signoff"
read_liberty $cell_lib
foreach lib {macro0 macro1 macro2} {
  read_liberty $power_dir/$lib.lib
}
read_db $database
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
set unparsed {}
while {[gets $handle line] >= 0} {
  if {[regexp {^GROUP (clock|sequential) (\S+)$} $line -> group name]} {
    dict set groups $name $group
  } elseif {![regexp {^(CLOCK \S+ \S+ \d+|SCRIPT FINISHED)$} $line]} {
    lappend unparsed $line
  }
}
close $handle
if {[llength $unparsed] > 0} {
  error "power_split: FAIL [llength $unparsed] lines of $power_dir/clocks.log unparsed, the first '[lindex $unparsed 0]'"
}
if {![info exists groups]} {
  error "power_split: FAIL $power_dir/clocks.log holds no group"
}
dict for {name group} $groups {
  if {$group eq "clock"} {
    lappend clock_cells $name
  } else {
    lappend sequential_cells $name
  }
}
say "[llength $clock_cells] clock cells, [llength $sequential_cells] registers and SRAMs"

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
say [format "clock cells internal %.3f mW, switching %.3f mW, sum %.3f mW" [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {($internal + $switching) * 1e3}]]
dict for {part power} $parts {
  say [format "switching into %-9s %.3f mW, %.3f pF" $part [expr {$power * 1e3}] \
    [expr {[dict get $caps $part] * 1e12}]]
}

# The port nets have no driving cell in the design, so no group counts them
foreach clock {fabric_clk sample_clk} {
  set net [get_nets $clock]
  set cap [expr {[$net wire_capacitance $scene max] + [$net pin_capacitance $scene max]}]
  set density [lindex [get_property [get_ports $clock] activity] 0]
  say [format "%s port net %.3f pF, %.3f mW at 1.2 V, counted in no group" $clock [expr {$cap * 1e12}] \
    [expr {0.5 * $cap * 1.2 * 1.2 * $density * 1e3}]]
}

# Give every instance its kind and take its power before the registers are quieted
if {$table_file ne ""} {
  source [file dirname [info script]]/cell_kinds.tcl
  set synthesized [read_synthesized $::env(POWER_SYNTH)]
  if {[dict size $synthesized] == 0} {
    error "power_split: FAIL $::env(POWER_SYNTH) holds no cells"
  }
  say "[dict size $synthesized] cells in $::env(POWER_SYNTH)"

  # Match each instance against the area account's rules, and part the spares into flops and the rest
  set rows [dict create]
  set tree_buffers {}
  set unmatched {}
  set ambiguous {}
  foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set db_inst [sta::sta_to_db_inst $inst]
    set master [$db_inst getMaster]
    set role ""
    if {[dict exists $synthesized $name] && ![$master isBlock]} {
      set role [synthesized_role [dict get $synthesized $name]]
    }
    set kind [single_kind [kinds_of $name [$master getName] [$master getType] $role [on_clock_net $db_inst]] $name \
      [$master getName] unmatched ambiguous]
    if {$kind eq ""} {
      continue
    }
    if {$kind eq "spares"} {
      set kind [expr {[regexp {^spare_g[0-9]+_flop_[0-9]+$} $name] ? "spare flops" : "other spares"}]
    }
    if {$kind eq "clock tree buffers"} {
      lappend tree_buffers $name $db_inst
    }
    dict set rows $name [list $kind {*}[lrange [sta::instance_power $inst $scene] 0 2]]
  }
  if {[llength $unmatched] + [llength $ambiguous] > 0} {
    error "power_split: FAIL [llength $unmatched] instances match no kind ([join [lrange $unmatched 0 4] {, }]),\
      [llength $ambiguous] more than one ([join [lrange $ambiguous 0 4] {, }])"
  }
  say "[dict size $rows] instances each of one kind"

  # Call a tree buffer a spare leaf when every load is a spare, a spare clock gate or such a leaf, antenna diodes aside
  set leaves [dict create]
  set direct 0
  set grown 1
  while {$grown} {
    set grown 0
    foreach {name db_inst} $tree_buffers {
      if {[dict exists $leaves $name]} {
        continue
      }
      set loads 0
      set others 0
      set flops 0
      foreach iterm [$db_inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [[$load_inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            continue
          }
          incr loads
          set load_name [string map {\\ {}} [$load_inst getName]]
          incr flops [regexp {^spare_g[0-9]+_flop_[0-9]+$} $load_name]
          if {![string match spare_* $load_name] && ![dict exists $leaves $load_name]
              && [lindex [dict get $rows $load_name] 0] ne "spare clock gates"} {
            incr others
          }
        }
      }
      if {$loads > 0 && $others == 0} {
        dict set leaves $name 1
        incr direct [expr {$flops > 0}]
        dict set rows $name [lreplace [dict get $rows $name] 0 0 "spare clock leaves"]
        set grown 1
      }
    }
  }
  set gates [lmap {name row} $rows {expr {[lindex $row 0] eq "spare clock gates" ? $name : [continue]}}]
  say "[llength $gates] spare clock gates"
  say "[dict size $leaves] tree buffers drive spares alone, $direct of them spare flops directly"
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
set clock_only [dict create]
foreach name $sequential_cells {
  set inst [get_cells $name]
  set kind [expr {[[[sta::sta_to_db_inst $inst] getMaster] isBlock] ? "srams" : "registers"}]
  set power [lindex [sta::instance_power $inst $scene] 0]
  dict set clock_only $name $power
  dict set after $kind [expr {[dict get $after $kind] + $power}]
}
foreach kind {registers srams} {
  say [format "%s internal %.3f mW, %.3f mW of it with only the clock pins toggling" $kind \
    [expr {[dict get $before $kind] * 1e3}] [expr {[dict get $after $kind] * 1e3}]]
}

# Write each instance's kind, its power and the internal power of its clock pins alone
if {$table_file ne ""} {
  set handle [open $table_file w]
  puts $handle "instance\tkind\tinternal_w\tswitching_w\tleakage_w\tclock_internal_w"
  dict for {name row} $rows {
    set clock_internal [expr {[dict exists $clock_only $name] ? [dict get $clock_only $name] : 0.0}]
    puts $handle [join [list $name {*}$row $clock_internal] \t]
  }
  close $handle
  say "wrote [dict size $rows] instances to $table_file"
}
