# Palette-EP clock tree procedures

proc microns {value} {
  return [ord::dbu_to_microns [expr {round($value)}]]
}

proc point_text {x y} {
  return [format "(%.0f, %.0f)" [microns $x] [microns $y]]
}

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

proc is_clock_gate {inst} {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  set cells [get_lib_cells -quiet [[$inst getMaster] getName]]
  return [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
}

proc lookup {values key default} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : $default}]
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock_tree: net $name exists already"
  }
  $net setSigType CLOCK
  return $net
}

# Place a cell of the tree and give it an output net of its own
proc add_cell {cell name input x y {net_name ""}} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  if {$inst eq "NULL"} {
    error "clock_tree: cannot create $name ($cell)"
  }
  set output [new_net [expr {$net_name eq "" ? "${name}_net" : $net_name}]]
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  [$inst findITerm X] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Copy a clock gate, with the same enable and test enable, onto another clock net
proc clone_gate {original name clock x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [$original getMaster] $name]
  if {$inst eq "NULL"} {
    error "clock_tree: cannot create $name"
  }
  foreach iterm [$original getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isInputSignal] && $pin ne "CLK" && [$iterm getNet] ne "NULL"} {
      [$inst findITerm $pin] connect [$iterm getNet]
    }
  }
  if {$clock ne ""} {
    [$inst findITerm CLK] connect $clock
  }
  # Name the gate that the copy was made from, for revision B's netlist, which merges the copies back
  odb::dbStringProperty_create $inst copy_of [$original getName]
  set output [new_net ${name}_net]
  [$inst findITerm GCLK] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Walk a clock from its port through buffers and clock gates down to the register clock pins. Every gate keeps
# its parent gate, and every register its nearest gate ("" for none).
proc walk_clock {port_name} {
  set block [ord::get_db_block]
  set walk [dict create buffers {} gates {} parent {} owner {}]
  set registers [dict create "" {}]
  set pending [list [list [[$block findBTerm $port_name] getNet] ""]]
  while {[llength $pending]} {
    lassign [lindex $pending end] net gate
    set pending [lrange $pending 0 end-1]
    dict set walk owner [$net getName] $gate
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[is_clock_gate $inst]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          error "clock_tree: $port_name reaches [$inst getName]/[[$iterm getMTerm] getName], which is no clock pin"
        }
        dict lappend walk gates $inst
        dict set walk parent [$inst getName] $gate
        dict set registers [$inst getName] {}
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName]]
      } elseif {[is_buffer $inst]} {
        dict lappend walk buffers $inst
        lappend pending [list [[$inst findITerm X] getNet] $gate]
      } elseif {![$master isBlock] && [get_property [pin_of $iterm] is_register_clock]} {
        dict lappend registers $gate $iterm
      } else {
        error "clock_tree: $port_name reaches [$inst getName]/[[$iterm getMTerm] getName] ([$master getName]),\
          which is neither a buffer, a clock gate nor a register"
      }
    }
  }
  dict set walk registers $registers
  return $walk
}

# Find the nets of a clock that the tree builder must be given: the port net and every gate output
proc clock_nets {port_name} {
  set walk [walk_clock $port_name]
  set nets [list [[[[ord::get_db_block] findBTerm $port_name] getNet] getName]]
  foreach gate [dict get $walk gates] {
    lappend nets [[[$gate findITerm GCLK] getNet] getName]
  }
  return $nets
}

# Measure the mean latency of the registers along an SRAM's pin edge
proc edge_register_latency {inst clock} {
  global sram_edge_depth
  set box [$inst getBBox]
  set pins_south [expr {[$inst getOrient] in {R0 MY}}]
  set edge_y [expr {$pins_south ? [$box yMin] : [$box yMax]}]
  set latencies {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set clocks [get_property $pin clocks]
    if {[[$register getMaster] isBlock] || ![llength $clocks] || [get_name $clocks] ne $clock} {
      continue
    }
    lassign [$register getLocation] x y
    if {$x < [$box xMin] || $x > [$box xMax] || abs($y - $edge_y) > [um $sram_edge_depth]} {
      continue
    }
    lappend latencies [late_arrival $pin]
  }
  if {[llength $latencies] == 0} {
    error "clock_tree: no register lies along the pin edge of [$inst getName]"
  }
  return [mean $latencies]
}

# Name the part of the tree that a cell belongs to
proc tree_part {inst} {
  set name [$inst getName]
  if {[is_clock_gate $inst]} {
    return "clock gates"
  }
  foreach {pattern part} {
    {^clkbuf_0_fabric_clk$} "root"
    {^clkbuf_(trunk_[0-9]+|hub)$} "trunk and hub"
    {^clkbuf_tap_[ab]$} "band taps"
    {^clkbuf_arm_[ab][01]$} "arms"
    {^clkbuf_sub_arm_[ab][0-3]$} "sub-arms"
    {^clkbuf_spine_} "spines"
    {^clkbuf_(free|gate)_} "branch buffers"
    {^delaybuf_trim_} "branch delays"
    {^sram_clock_buffer_} "SRAM chains"
    {^clkbuf_leaf_} "regional leaves"
    {^clkbuf_region_} "regional levels"
    {^(route_)?channel_buffer_} "channel buffers"
  } {
    if {[regexp $pattern $name]} {
      return $part
    }
  }
  return "other"
}

# Report the fabric_clk tree level by level, with its cells, wire span, insertion, skew and SRAM lead
proc report_fabric_tree {label} {
  global sram_clock_lead
  set block [ord::get_db_block]
  set port_net [[$block findBTerm fabric_clk] getNet]
  set level 0
  set current [list $port_net]
  set cells {}
  set registers {}
  set sram_pins {}
  set span 0
  set slew_limit 0.5
  set over 0
  set stopped 0
  puts "$label: fabric_clk by level, slow corner"
  puts [format "%-5s %5s %5s %7s %7s  %-40s %s" level nets pins "worst" "mean" "worst pin" "cells driving the level"]
  while {[llength $current]} {
    set next {}
    set worst 0.0
    set worst_pin ""
    set slews {}
    set kinds [dict create]
    foreach net $current {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          if {$level > 0} {
            dict incr kinds [tree_part $driver]
          }
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        set pin [pin_of $iterm]
        set slew [get_property $pin slew_max]
        lappend slews $slew
        if {$slew > $slew_limit} {
          incr over
        }
        if {$slew > $worst} {
          set worst $slew
          set worst_pin [get_full_name $pin]
        }
        if {[[$inst getMaster] isBlock]} {
          lappend sram_pins $iterm
        } elseif {[get_property $pin is_register_clock]} {
          # A register behind a spare gate, which the mode holds closed, has no clock and no arrival
          if {[llength [get_property $pin clocks]]} {
            lappend registers $pin
          } else {
            incr stopped
          }
        } else {
          lappend cells $inst
          lappend next [[$inst findITerm [expr {[is_clock_gate $inst] ? "GCLK" : "X"}]] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
      set span [expr {$span + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    set kind_text [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] ", "]
    puts [format "%5d %5d %5d %7.3f %7.3f  %-40s %s" $level [llength $current] [llength $slews] $worst \
      [mean $slews] $worst_pin $kind_text]
    set current $next
    incr level
  }
  puts [format "%s: %d tree pins over %.2f ns of slew" $label $over $slew_limit]

  # Cells and area by part of the tree
  set parts [dict create]
  foreach inst $cells {
    set part [tree_part $inst]
    lassign [lookup $parts $part {0 0.0}] count area
    dict set parts $part [list [incr count] [expr {$area + [cell_area $inst]}]]
  }
  set total_cells 0
  set total_area 0.0
  foreach part [lsort [dict keys $parts]] {
    lassign [dict get $parts $part] count area
    puts [format "%s: %-18s %5d cells %9.1f um2" $label $part $count $area]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
  }
  puts [format "%s: %-18s %5d cells %9.1f um2, clock nets span %.0f um (half perimeters)" $label total \
    $total_cells $total_area [microns $span]]

  # Insertion and skew at the registers
  set arrivals [lmap pin $registers {late_arrival $pin}]
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s: %d registers, insertion %.3f min, %.3f mean, %.3f max, skew %.3f ns; %d registers unclocked" \
    $label [llength $registers] $low [mean $arrivals] $high [expr {$high - $low}] $stopped]

  # SRAM lead over the registers along the pin edge
  foreach iterm $sram_pins {
    set pin [pin_of $iterm]
    set edge [edge_register_latency [$iterm getInst] fabric_clk]
    set arrival [late_arrival $pin]
    puts [format "%s: %s at %.3f ns, slew %.3f ns, registers along its edge at %.3f ns, lead %.3f ns" $label \
      [get_full_name $pin] $arrival [get_property $pin slew_max] $edge [expr {$edge - $arrival}]]
  }
}

# Report timing at the slow corner
proc report_slack {label} {
  foreach {corner check} {slow max slow min fast min} {
    puts "$label: worst $check slack by group at the $corner corner"
    report_checks -path_delay $check -scenes $corner -format slack_only -digits 3
  }
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
}

# Report a clock's register insertion at the slow corner on the present parasitics: count, mean, least, most and
# skew, over the register clock pins (SRAMs left out)
proc report_clock_insertion {label clock} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_name $clocks] ne $clock} {
      continue
    }
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    lappend arrivals [late_arrival $pin]
  }
  if {![llength $arrivals]} {
    error "$label: $clock reaches no register"
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "%s: %s %d registers, insertion %.3f min, %.3f mean, %.3f max, skew %.3f ns" $label $clock \
    [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}]]
}

# Spare gates (specification, Power recovery, release 2.0). Each spare group's two flip-flops hang on a clock leaf
# of their own, which the tree builds and balances as an sg13g2_buf_4. Once the tree is built, the leaf makes way
# for an sg13g2_slgcp_1 at its place, named clock_gate_spare_gNN, with CLK on the leaf's input net, GCLK on its
# output net, SCE on the group's scan enable net (that of flop_0's SCE pin) and GATE on the net that carries
# scan_mode to its loads. The pair is then clocked in the shift and capture modes and stopped in the functional
# mode, and a change that takes a flip-flop moves GATE to the group's tie-high net in metal alone.
set spare_gate_cell sg13g2_slgcp_1

# The net that scan_mode reaches its loads on: the port net, or the output of the port buffer that it drives alone
proc scan_mode_load_net {} {
  set net [[[ord::get_db_block] findBTerm scan_mode] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# The leaf buffer that drives a spare group's two flip-flops and nothing else, or "" when there is none
proc spare_leaf {group} {
  set block [ord::get_db_block]
  set nets {}
  foreach role {flop_0 flop_1} {
    set inst [$block findInst ${group}_$role]
    if {$inst eq "NULL"} {
      error "clock_tree: no ${group}_$role"
    }
    lappend nets [[$inst findITerm CLK] getNet]
  }
  set net [lindex $nets 0]
  if {$net eq "NULL" || [lindex $nets 1] ne $net} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set driver [$net getFirstOutput]
  if {[llength $loads] != 2 || $driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return ""
  }
  return [$driver getInst]
}

# Put a gate in place of each spare group's leaf, and return the number of gates
proc swap_spare_leaves {} {
  global spare_gate_cell
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $spare_gate_cell]
  set mode_net [scan_mode_load_net]
  set count 0
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_flop_0$} [$inst getName] -> group]} {
      continue
    }
    set leaf [spare_leaf $group]
    if {$leaf eq ""} {
      error "clock_tree: $group has no clock leaf of its own"
    }
    set input [[$leaf findITerm A] getNet]
    set output [[$leaf findITerm X] getNet]
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
      error "clock_tree: ${group}_flop_0 has no scan enable"
    }
    lassign [$leaf getLocation] x y
    set orient [$leaf getOrient]
    odb::dbInst_destroy $leaf
    set gate [odb::dbInst_create $block $master clock_gate_$group]
    if {$gate eq "NULL"} {
      error "clock_tree: cannot create clock_gate_$group"
    }
    [$gate findITerm CLK] connect $input
    [$gate findITerm GCLK] connect $output
    [$gate findITerm SCE] connect $enable
    [$gate findITerm GATE] connect $mode_net
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr count
  }
  puts "clock_tree: $count spare leaves replaced by clock gates, GATE on [$mode_net getName]"
  return $count
}

# Size the cells of one tree level down where the smaller cell keeps the slew at its loads within a limit and its
# delay within the given quantile of the larger cell's delays over the level, so that the level's spread of delays
# does not widen. Cells named in the skip dictionary stay. Each cell's delay is its loads' mean arrival less its input's, on the placement estimate.
# Returns the number of cells sized down.
proc size_tree_level {pattern from to quantile slew_limit {skip {}}} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] getName] eq $from
        && ![dict exists $skip [$inst getName]]} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    return 0
  }
  proc level_measure {cells} {
    estimate_parasitics -placement
    set result {}
    foreach inst $cells {
      set input [late_arrival [pin_of [$inst findITerm A]]]
      set arrivals {}
      set slew 0.0
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          continue
        }
        set pin [pin_of $iterm]
        lappend arrivals [late_arrival $pin]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      lappend result [list [expr {[mean $arrivals] - $input}] $slew]
    }
    return $result
  }
  set large [level_measure $cells]
  foreach inst $cells {
    replace_cell [$inst getName] $to
  }
  set small [level_measure $cells]
  set delays [lsort -real [lmap entry $large {lindex $entry 0}]]
  set target [lindex $delays [expr {min([llength $delays] - 1, int($quantile * [llength $delays]))}]]
  set sized 0
  foreach inst $cells entry $small {
    lassign $entry delay slew
    if {$delay <= $target && $slew <= $slew_limit} {
      incr sized
    } else {
      replace_cell [$inst getName] $from
    }
  }
  estimate_parasitics -placement
  puts [format "clock_tree: %d of %d %s cells (%s) sized to %s, delay target %.3f ns, slew limit %.2f ns" $sized \
    [llength $cells] $from $pattern $to $target $slew_limit]
  return $sized
}
