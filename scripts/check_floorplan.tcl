# Floorplan and scan check

source [file join [file dirname [file normalize [info script]]] layout_geometry.tcl]

source $::env(PROJECT_DIR)/flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_2_scan_chains.odb"}]
puts "check_floorplan: reading $database"
read_db $database
read_timing_views
read_constraints $func_sdc
set block [ord::get_db_block]
set failures 0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "check_floorplan: pass $message"
  } else {
    puts "check_floorplan: FAIL $message"
    incr failures
  }
}

# Hold the settings to the numbers of the specification
check [expr {$utilization == 0.50 && $revision_b_utilization == 0.56 && $core_aspect == 1.5}] \
  "settings: utilization 50%, revision B 56%, core 3:2"
check [expr {$macro_halo == 15.0 && $keep_out == 150.0 && $fabric_chains == 7}] \
  "settings: halo 15 um, keep-out 150 um, seven fabric_clk chains"
set layer_range [split $signal_layers -]
set metal_order {Metal1 Metal2 Metal3 Metal4 Metal5}
check [expr {[llength $layer_range] == 2 && [lindex $layer_range 0] in $metal_order
  && [lindex $layer_range 1] in $metal_order}] "settings: signal layers $signal_layers within Metal1 to Metal5"

# Measure the outline
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
check [expr {abs($core_width / $core_height - $core_aspect) < 0.01}] \
  [format "outline: core %.2f x %.2f um, aspect %.3f" $core_width $core_height [expr {$core_width / $core_height}]]
set margins [list [expr {$core_lx - $die_lx}] [expr {$core_ly - $die_ly}] [expr {$die_ux - $core_ux}] \
  [expr {$die_uy - $core_uy}]]
check [expr {[tcl::mathfunc::max {*}$margins] < 10.0}] \
  "outline: core within a few microns of the die ([lmap margin $margins {format %.2f $margin}] um)"

# Measure the utilization by the rule of the specification, with the spare cells apart
set cell_area 0.0
set spare_area 0.0
set spare_cells 0
set macro_area 0.0
set macros_placed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros_placed $inst
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set keep_out_box [list 0.0 0.0 $keep_out $keep_out]
set keep_out_in_core [expr {(min($keep_out, $core_ux) - max(0.0, $core_lx)) * (min($keep_out, $core_uy) - max(0.0, $core_ly))}]
set free_area [expr {$core_width * $core_height - $macro_area - $keep_out_in_core}]
set measured [expr {$cell_area / $free_area}]
check [expr {abs($measured - $utilization) <= 0.01}] \
  [format "utilization: %.0f um2 of cells over %.0f um2 free is %.1f%%, target %.0f%%, %d spare cells of %.0f um2\
    (%.2f points) apart" $cell_area $free_area [expr {100 * $measured}] [expr {100 * $utilization}] $spare_cells \
    $spare_area [expr {100 * $spare_area / $free_area}]]

# Derive the revision B strip
set strip [expr {ceil(($free_area - $cell_area / $revision_b_utilization) / $core_width / 3.78) * 3.78}]
puts [format "check_floorplan: revision B strip %.2f um" $strip]

# Check the keep-out
set blocked 0
foreach blockage [$block getBlockages] {
  if {[box_um [$blockage getBBox]] eq $keep_out_box} {
    set blocked 1
  }
}
check $blocked "keep-out: placement blockage over 0 0 $keep_out $keep_out"
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set obstructed {}
foreach obstruction [$block getObstructions] {
  if {[box_um [$obstruction getBBox]] eq $keep_out_box} {
    lappend obstructed [[[$obstruction getBBox] getTechLayer] getName]
  }
}
check [expr {[lsort $obstructed] eq [lsort $routing_layers]}] "keep-out: routing blockage on [llength $obstructed] of [llength $routing_layers] layers"
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_um [$inst getBBox]] $keep_out_box]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keep_out_box]} {
    lappend intruders [$row getName]
  }
}
check [expr {[llength $intruders] == 0}] "keep-out: no cell or row inside ([lrange $intruders 0 4])"

# Find the macros by role
proc macros_matching {pattern} {
  global macros_placed
  set found {}
  foreach inst $macros_placed {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set history [macros_matching *u_history_bank?*]
set map [macros_matching *u_map_bank?*]
set corner [macros_matching *u_corner_bank?*]
set transform [macros_matching *u_transform_bank?*]
check [expr {[llength $history] == 2 && [llength $map] == 2 && [llength $corner] == 4 && [llength $transform] == 2
  && [llength $macros_placed] == 10}] "macros: 2 history, 2 map, 4 corner and 2 transform banks, 10 in all"

# Check that each macro is placed legally
set illegal {}
foreach inst $macros_placed {
  set box [box_um [$inst getBBox]]
  lassign $box x1 y1 x2 y2
  lassign [$inst getLocation] x y
  if {$x1 < $core_lx || $y1 < $core_ly || $x2 > $core_ux || $y2 > $core_uy || $x % 5 || $y % 5
      || [overlaps $box $keep_out_box] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal [$inst getName]
  }
  foreach other $macros_placed {
    if {$other ne $inst && [overlaps $box [box_um [$other getBBox]]]} {
      lappend illegal [$inst getName]
    }
  }
}
check [expr {[llength $illegal] == 0}] "macros: inside the core, on the grid, fixed and apart ([lsort -unique $illegal])"

# Check that each macro's pins face its band
foreach {group orientation side} [list $history R0 south $map MX north $corner R0 south $transform MX north] {
  foreach inst $group {
    check [expr {[$inst getOrient] eq $orientation && [pin_side $inst] eq $side}] \
      "orientation: [$inst getName] [$inst getOrient], pins face [pin_side $inst]"
  }
}

# Check the rows of macros from north to south
lassign [box_um [[lindex $history 0] getBBox]] history0_x1 history_y1 history0_x2 history_y2
lassign [box_um [[lindex $history 1] getBBox]] history1_x1 - history1_x2 -
lassign [box_um [[lindex $map 0] getBBox]] map0_x1 map_y1 map0_x2 map_y2
lassign [box_um [[lindex $map 1] getBBox]] map1_x1 - - -
lassign [box_um [[lindex $corner 1] getBBox]] - corner_y1 corner1_x2 corner_y2
lassign [box_um [[lindex $corner 2] getBBox]] corner2_x1 - - -
lassign [box_um [[lindex $transform 0] getBBox]] transform0_x1 transform_y1 - transform_y2
lassign [box_um [[lindex $transform 1] getBBox]] - - transform1_x2 -
check [expr {abs($history_y2 - $core_uy) < 3.78 && $history_y1 > $map_y2 && $map_y1 >= $corner_y2 - 0.01
  && $corner_y1 > $transform_y2 && abs($transform_y1 - $core_ly) < 0.01}] \
  "rows: history north, map above corner, transform south"
check [expr {$history0_x2 < $history1_x1 && $transform0_x1 >= $keep_out}] \
  "rows: gap between the history banks, transform banks east of the keep-out"

# Check the widest row and the channel
set channel [expr {$corner2_x1 - $corner1_x2 - 2 * $macro_halo}]
set channel_minimum [expr {$channel_nets * 0.42 / (2 * $channel_track_use)}]
check [expr {$channel >= $channel_minimum}] [format "channel: %.2f um between the corner halos, at least %.2f um" \
  $channel $channel_minimum]
check [expr {$map1_x1 - $map0_x2 >= $corner2_x1 - $corner1_x2 && $map0_x2 <= $corner2_x1 && $map1_x1 >= $corner1_x2}] \
  "channel: the map row's channel contains the corner row's"

# Check the pin sides and spans
set band_a [list [expr {$map_y2 + $macro_halo}] [expr {$history_y1 - $strip - $macro_halo}]]
set band_b [list [expr {$transform_y2 + $macro_halo}] [expr {$corner_y1 - $macro_halo}]]
set echo_gap [list [expr {$history0_x2 + $macro_halo}] [expr {$history1_x1 - $macro_halo}]]
set ahb_span [list [expr {$transform1_x2 + $macro_halo}] $core_ux]
set edges [list \
  west $band_a {carrier_* sample_clk sample_rst_n} \
  south $ahb_span {ahb_* irq fabric_rst_n} \
  north $echo_gap {echo_*} \
  east $band_b {fabric_clk scan_*}]
foreach {edge span patterns} $edges {
  lassign $span low high
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    incr count
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
      lappend misplaced $name
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    lassign [box_um $box] x1 y1 x2 y2
    set layer [[$box getTechLayer] getName]
    switch $edge {
      west { set ok [expr {$x1 == $die_lx && $y1 >= $low && $y2 <= $high}] }
      east { set ok [expr {$x2 == $die_ux && $y1 >= $low && $y2 <= $high}] }
      south { set ok [expr {$y1 == $die_ly && $x1 >= $low && $x2 <= $high}] }
      north { set ok [expr {$y2 == $die_uy && $x1 >= $low && $x2 <= $high}] }
    }
    if {!$ok || $layer ni $metal_order || [overlaps [list $x1 $y1 $x2 $y2] $keep_out_box]} {
      lappend misplaced $name
    }
  }
  check [expr {$count > 0 && [llength $misplaced] == 0}] [format "pins: %d on the %s edge between %.2f and %.2f um (%s)" \
    $count $edge $low $high [lrange $misplaced 0 4]]
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
check [expr {[llength $unplaced] == 0}] "pins: every port placed ([lrange $unplaced 0 4])"

# Check that west and east pins stay below the revision B strip
set highest 0.0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    lassign [box_um [lindex [$bpin getBoxes] 0]] x1 y1 x2 y2
    if {$x1 == $die_lx || $x2 == $die_ux} {
      set highest [expr {max($highest, $y2)}]
    }
  }
}
check [expr {$highest < $core_uy - $strip}] [format "pins: west and east pins end at %.2f um, below the strip at %.2f um" \
  $highest [expr {$core_uy - $strip}]]

# Trace the scan chains from scan_in to scan_out
proc driver_of {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            return [driver_of $input]
          }
        }
      }
      return [list inst $inst]
    }
  }
  return {}
}
set clock_of [dict create]
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] getName] eq $scan_flop_cell} {
    set clock_pin [get_pins -of_objects $register -filter is_clock]
    dict set clock_of $inst [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  }
}
set resets [list [dict get $design_data reset port]]
foreach reset [dict get $design_data more_resets] {
  lappend resets [dict get $reset port]
}
# Follow a net through port buffers to the scan gate it feeds, and return the gate
proc scan_gate_after {net} {
  global scan_gate_cell
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $scan_gate_cell && [[$iterm getMTerm] getName] eq "A"} {
      return $inst
    }
    if {[$iterm isInputSignal] && [get_property [get_lib_cells $master] is_buffer]} {
      set gate [scan_gate_after [[$inst findITerm X] getNet]]
      if {$gate ne ""} {
        return $gate
      }
    }
  }
  return {}
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [get_property [get_lib_cells [[$inst getMaster] getName]] is_buffer]} {
      return [reaches_port [[$inst findITerm X] getNet] $name]
    }
  }
  return 0
}
set on_chain [dict create]
for {set chain 0} {$chain <= $fabric_chains} {incr chain} {
  set expected [expr {$chain == 0 ? "sample_clk" : "fabric_clk"}]
  set gate [scan_gate_after [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  set problem ""
  if {$gate eq "" || [driver_of [$gate findITerm B]] ne {port scan_mode}} {
    set problem "has no scan_mode gate after scan_in"
    set net "NULL"
  } else {
    set net [[$gate findITerm X] getNet]
  }
  while {$problem eq ""} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      set problem "branches at [$net getName]"
    } elseif {[dict exists $on_chain [lindex $next 0]]} {
      set problem "meets [[lindex $next 0] getName] twice"
    } else {
      set flop [lindex $next 0]
      dict set on_chain $flop $chain
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
    }
  }
  set ends_at_port 0
  if {$problem eq ""} {
    set gate [scan_gate_after $net]
    set ends_at_port [expr {$gate ne "" && [driver_of [$gate findITerm B]] eq {port scan_mode}
      && [reaches_port [[$gate findITerm X] getNet] "scan_out\[$chain\]"]}]
  }
  set clocks [lsort -unique [lmap flop $flops {dict get $clock_of $flop}]]
  check [expr {$problem eq "" && $ends_at_port && $clocks eq $expected}] \
    "chain $chain: [llength $flops] flops on $clocks through scan_mode gates to scan_out\[$chain\] $problem"

  # The last flop may not be a synchronizer stage
  if {[llength $flops]} {
    set last [lindex $flops end]
    lassign [driver_of [$last findITerm D]] kind source
    lassign [driver_of [$last findITerm RESET_B]] reset_kind reset_source
    set first_stage [expr {($kind eq "port" && $source in $resets) || ($reset_kind eq "port" && $reset_source in $resets)
      || ($kind eq "inst" && [dict exists $clock_of $source] && [dict get $clock_of $source] ne $expected)}]
    check [expr {!$first_stage}] "chain $chain: ends on [$last getName], not a synchronizer stage"
  }
}
set missing {}
set spare_flops 0
dict for {inst -} $clock_of {
  if {![dict exists $on_chain $inst]} {
    lappend missing [$inst getName]
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  }
}
check [expr {[llength $missing] == 0}] "chains: all [dict size $clock_of] scan flops on a chain, $spare_flops of them\
  spares, [llength $missing] missing ([lrange [lsort $missing] 0 4])"

# Check that every scan enable comes from scan_en
set unjoined {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list $scan_flop_cell $clock_gate_cell]} {
    if {[driver_of [$inst findITerm SCE]] ne {port scan_en}} {
      lappend unjoined [$inst getName]
    }
  }
}
check [expr {[llength $unjoined] == 0}] "scan enable: every flop and clock gate on scan_en ([lrange $unjoined 0 4])"
set plain 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $flop_cell} {
    incr plain
  }
}
check [expr {$plain == 0}] "scan flops: $plain flops without scan"

# Check every supply pin and the grid layers
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    set net [$iterm getNet]
    if {$type eq "POWER" && ($net eq "NULL" || [$net getName] ne "VDD")} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
    if {$type eq "GROUND" && ($net eq "NULL" || [$net getName] ne "VSS")} {
      lappend unconnected [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
check [expr {[llength $unconnected] == 0}] "supply: every supply pin on VDD or VSS ([lrange $unconnected 0 4])"
set supply_layers {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        lappend supply_layers [[$wire getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check [expr {$supply_layers eq {Metal1 Metal5 TopMetal1}}] "supply: grid on $supply_layers"
foreach net_name {VDD VSS} {
  set pin_layers [lsort -unique [lmap bpin [[$block findBTerm $net_name] getBPins] {
    [[lindex [$bpin getBoxes] 0] getTechLayer] getName}]]
  check [expr {$pin_layers eq "TopMetal1"}] "supply: $net_name pins on $pin_layers"
  check [expr {![catch {check_power_grid -net $net_name -floorplanning} result] && $result == 1}] \
    "supply: $net_name grid in one piece from its pins"
}

# Check the shift constraints against the design
read_constraints $shift_sdc
puts "check_floorplan: pass shift constraints name only existing objects"

if {$failures} {
  puts "check_floorplan: FAIL, $failures checks failed"
  exit 1
}
puts "check_floorplan: PASS"
