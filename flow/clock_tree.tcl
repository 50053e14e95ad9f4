# Palette-EP fabric_clk tree

source $::env(PROJECT_DIR)/flow/common.tcl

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
  [$inst findITerm A] connect $input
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
  [$inst findITerm CLK] connect $clock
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
    if {[[$register getMaster] isBlock] || [get_name [get_property $pin clocks]] ne $clock} {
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
    {^delaybuf_[ab][0-3]_[12]$} "delay stages"
    {^clkbuf_(free|gate|gated)_} "branch buffers"
    {^delaybuf_branch_} "branch delays"
    {^sram_clock_buffer_} "SRAM chains"
    {^clkbuf_leaf_} "regional leaves"
    {^(clkbuf|delaybuf)_} "regional levels"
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
          lappend registers $pin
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
  puts [format "%s: %d registers, insertion %.3f min, %.3f mean, %.3f max, skew %.3f ns" $label \
    [llength $registers] $low [mean $arrivals] $high [expr {$high - $low}]]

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

# Report another database's tree only
if {[info exists ::env(TREE_REPORT_DB)]} {
  puts "clock_tree: reporting $::env(TREE_REPORT_DB)"
  read_db $::env(TREE_REPORT_DB)
  read_timing_views $corners
  set ::clock_tree_built 1
  read_constraints $func_sdc
  source $platform_dir/setRC.tcl
  set_estimate_rc $corners
  estimate_parasitics -placement
  report_fabric_tree reference
  report_slack reference
  exit
}

open_stage 5_3_detail_place $corners
set block [ord::get_db_block]
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Take the SRAM clock pins off their nets
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend sram_clocks $inst [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock_tree: [dict size $sram_clocks] SRAMs taken off the tree"

# Buffer the nets across the macro rows in the channel
buffer_channel_crossings channel 1
global_connect
detailed_placement
estimate_parasitics -placement
buffer_sram_outputs
detailed_placement
estimate_parasitics -placement

# Find the bands, the hub between the macro rows and the channel
lassign [macro_rows] rows_low rows_high channel_low channel_high
set south_top 0
set north_bottom [um 100000]
set lower_top 0
set upper_bottom [um 100000]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $rows_low} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } elseif {[$box yMin] >= $rows_high} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } elseif {[$box yMin] == $rows_low} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } elseif {[$box yMax] == $rows_high} {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set band_y [dict create a [expr {($rows_high + $north_bottom) / 2}] b [expr {($south_top + $rows_low) / 2}]]
set hub_y [expr {($lower_top + $upper_bottom) / 2}]
set channel_x [expr {($channel_low + $channel_high) / 2}]
set core [$block getCoreArea]
set quarter [expr {([$core xMax] - [$core xMin]) / 4.0}]
puts "clock_tree: band A at y = [format %.1f [microns [dict get $band_y a]]], band B at y =\
  [format %.1f [microns [dict get $band_y b]]], hub [point_text $channel_x $hub_y]"

# Split the core into 4 regions per band
proc region_of {x y} {
  global hub_y core quarter
  set column [expr {min(3, max(0, int(($x - [$core xMin]) / $quarter)))}]
  return [expr {$y > $hub_y ? "a" : "b"}]$column
}

proc region_centre {region} {
  global band_y core quarter
  set column [string index $region 1]
  return [list [expr {int([$core xMin] + ($column + 0.5) * $quarter)}] [dict get $band_y [string index $region 0]]]
}

# Spread the cells that hang at a region centre over a few rows, so that the legalizer moves them little
set region_slots [dict create]
proc region_slot {region} {
  global region_slots
  set slot [lookup $region_slots $region 0]
  dict set region_slots $region [expr {$slot + 1}]
  lassign [region_centre $region] x y
  return [list [expr {$x + [um [expr {(($slot % 6) - 3) * 12.0}]]}] [expr {$y + [um [expr {(($slot / 6) % 8 - 4) * 3.78}]]}]]
}

# Collect the sinks of fabric_clk
set walk [walk_clock fabric_clk]
set gates [dict get $walk gates]
set gate_parent [dict get $walk parent]
set gate_registers [dict get $walk registers]
set register_count 0
dict for {gate pins} $gate_registers {
  incr register_count [llength $pins]
}
puts "clock_tree: fabric_clk reaches $register_count registers through [llength $gates] clock gates and\
  [llength [dict get $walk buffers]] buffers"

# Find the gate that owns each SRAM clock net, with the gates above it
set sram_gates [dict create]
dict for {inst pins} $sram_clocks {
  set gate [lookup [dict get $walk owner] [lindex $pins 0 1] ""]
  set chain {}
  while {$gate ne ""} {
    set chain [linsert $chain 0 $gate]
    set gate [dict get $gate_parent $gate]
  }
  dict set sram_gates $inst $chain
}

# Sort the gates by depth, and give each the regions of its registers and of the gates below it
proc gate_depth {gate} {
  global gate_parent
  set depth 0
  while {[dict get $gate_parent $gate] ne ""} {
    set gate [dict get $gate_parent $gate]
    incr depth
  }
  return $depth
}
set gate_names [lsort -command {apply {{a b} {expr {[gate_depth $a] - [gate_depth $b]}}}} \
  [lmap gate $gates {$gate getName}]]
set register_regions [dict create]
set gate_regions [dict create]
foreach gate [lreverse $gate_names] {
  foreach iterm [dict get $gate_registers $gate] {
    lassign [[$iterm getInst] getLocation] x y
    set region [region_of $x $y]
    dict lappend register_regions [list $gate $region] $iterm
    dict set gate_regions $gate $region 1
  }
  set parent [dict get $gate_parent $gate]
  if {$parent ne ""} {
    foreach region [dict keys [lookup $gate_regions $gate {}]] {
      dict set gate_regions $parent $region 1
    }
  }
}
foreach iterm [dict get $gate_registers ""] {
  lassign [[$iterm getInst] getLocation] x y
  dict lappend register_regions [list "" [region_of $x $y]] $iterm
}

# Take every sink off the present clock nets and remove the buffers on them
foreach gate $gate_names {
  foreach iterm [dict get $gate_registers $gate] {
    $iterm disconnect
  }
}
foreach iterm [dict get $gate_registers ""] {
  $iterm disconnect
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}
foreach buffer [dict get $walk buffers] {
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
set port_net [[$block findBTerm fabric_clk] getNet]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# Tree cells
set trunk_buffer sg13g2_buf_16
set sub_arm_buffer sg13g2_buf_8
set branch_buffer sg13g2_buf_8
set region_leaf_buffer sg13g2_buf_4
set trunk_repeater_spacing 450

# Place the root buffer beside the fabric_clk pin
set port_box [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]
set root_x [expr {[$core xMax] - [um 15]}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set net [add_cell $trunk_buffer clkbuf_0_fabric_clk $port_net $root_x $root_y clock_trunk_0]
set upper_nets [list $net]

# Run the trunk west along band B, then north up the channel to the hub, with a repeater every spacing
set trunk_path [list [list $root_x $root_y] [list $root_x [dict get $band_y b]] \
  [list $channel_x [dict get $band_y b]] [list $channel_x $hub_y]]
set trunk_length 0
foreach start [lrange $trunk_path 0 end-1] end [lrange $trunk_path 1 end] {
  incr trunk_length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
}
set segments [expr {int(ceil($trunk_length / double([um $trunk_repeater_spacing])))}]
for {set stage 1} {$stage <= $segments} {incr stage} {
  set remaining [expr {$stage * $trunk_length / $segments}]
  foreach start [lrange $trunk_path 0 end-1] end [lrange $trunk_path 1 end] {
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    if {$remaining <= $length} {
      set fraction [expr {$length == 0 ? 0.0 : double($remaining) / $length}]
      set x [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}]
      set y [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]
      break
    }
    set remaining [expr {$remaining - $length}]
  }
  if {$stage == $segments} {
    set net [add_cell $trunk_buffer clkbuf_hub $net $x $y clock_hub]
  } else {
    set net [add_cell $trunk_buffer clkbuf_trunk_$stage $net $x $y clock_trunk_$stage]
  }
  lappend upper_nets $net
  puts "clock_tree: trunk stage $stage at [point_text $x $y]"
}
puts "clock_tree: trunk [format %.0f [microns $trunk_length]] um in $segments segments"

# Branch from the hub to the band taps, arms and sub-arms
set hub_net $net
set sub_arm_nets [dict create]
set arm_nets [dict create]
foreach band {a b} {
  set tap [add_cell $trunk_buffer clkbuf_tap_$band $hub_net $channel_x [dict get $band_y $band] clock_tap_$band]
  lappend upper_nets $tap
  foreach arm {0 1} {
    set arm_x [expr {int([$core xMin] + (2 * $arm + 1) * $quarter)}]
    set arm_net [add_cell $trunk_buffer clkbuf_arm_$band$arm $tap $arm_x [dict get $band_y $band] clock_arm_$band$arm]
    lappend upper_nets $arm_net
    foreach column [list [expr {2 * $arm}] [expr {2 * $arm + 1}]] {
      set region $band$column
      dict set arm_nets $region $arm_net
      lassign [region_centre $region] x y
      set sub_arm [add_cell $sub_arm_buffer clkbuf_sub_arm_$region $arm_net $x $y clock_sub_arm_$region]
      lappend upper_nets $sub_arm
      dict set sub_arm_nets $region $sub_arm
    }
  }
}

# Double the width and spacing of the upper tree on Metal4 and Metal5
create_ndr -name clock_double -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $upper_nets {
  assign_ndr -ndr clock_double -net [$net getName]
}
puts "clock_tree: [llength $upper_nets] upper tree nets on the double rule"

# Hang the gates and the ungated branch of each region on its sub-arm. The plan's two delay stages below the
# sub-arm are left out, because the gate stages, regional trees and branch delays below put the registers 1.5 ns
# or more after the sub-arm (trial 2), so the SRAM chains had to be delayed instead of the registers.
set region_nets $sub_arm_nets
set listed_nets {}
set branch_sizes [dict create]
set clone_count 0
dict for {region net} $region_nets {
  set pins [lookup $register_regions [list "" $region] {}]
  if {[llength $pins]} {
    lassign [region_slot $region] x y
    set free [add_cell $branch_buffer clkbuf_free_$region $net $x $y clock_free_$region]
    foreach iterm $pins {
      $iterm connect $free
    }
    lappend listed_nets [$free getName]
    dict set branch_sizes [$free getName] [llength $pins]
  }
}

# Clone each gate once for every region that holds its registers, parents first. The original serves the region
# with the most of them, and each copy takes its clock from its parent's copy in the same region. A gate drives a
# single buffer, whose net carries the gates below it and, when there are any, a branch buffer for its own registers.
set gate_children [dict create]
foreach gate $gate_names {
  set parent [dict get $gate_parent $gate]
  if {$parent ne ""} {
    foreach region [dict keys [lookup $gate_regions $gate {}]] {
      dict lappend gate_children $parent $region
    }
  }
}
set gate_outputs [dict create]
set stage_count 0
foreach gate $gate_names {
  set original [$block findInst $gate]
  set regions [lsort [dict keys [lookup $gate_regions $gate {}]]]
  if {![llength $regions]} {
    error "clock_tree: gate $gate drives no register"
  }
  set home [lindex $regions 0]
  foreach region $regions {
    if {[llength [lookup $register_regions [list $gate $region] {}]] > \
        [llength [lookup $register_regions [list $gate $home] {}]]} {
      set home $region
    }
  }
  set parent [dict get $gate_parent $gate]
  foreach region $regions {
    set clock [expr {$parent eq "" ? [dict get $region_nets $region] : [dict get $gate_outputs $parent $region]}]
    lassign [region_slot $region] x y
    if {$region eq $home} {
      [$original findITerm CLK] connect $clock
      $original setLocation [expr {int($x)}] [expr {int($y)}]
      set output [[$original findITerm GCLK] getNet]
    } else {
      set output [clone_gate $original clock_gate_${region}_$clone_count $clock $x $y]
      incr clone_count
    }
    set stage [add_cell $branch_buffer clkbuf_gate_${region}_$stage_count $output [expr {$x + [um 6]}] $y \
      clock_gate_stage_${region}_$stage_count]
    incr stage_count
    dict set gate_outputs $gate $region $stage
    set pins [lookup $register_regions [list $gate $region] {}]
    if {![llength $pins]} {
      continue
    }
    if {[lsearch -exact [lookup $gate_children $gate {}] $region] < 0} {
      set branch $stage
    } else {
      lassign [region_slot $region] x y
      set name clkbuf_gated_${region}_[llength $listed_nets]
      set branch [add_cell $branch_buffer $name $stage $x $y clock_gated_${region}_[llength $listed_nets]]
    }
    foreach iterm $pins {
      $iterm connect $branch
    }
    lappend listed_nets [$branch getName]
    dict set branch_sizes [$branch getName] [llength $pins]
  }
}
puts "clock_tree: [llength $gate_names] gates, $clone_count copies, [llength $listed_nets] branch nets for the\
  regional trees"
global_connect

# Build the regional trees and the sample_clk tree in one run of the builder. A second run in the same session
# stops on its delay tables (CTS-0065), so sample_clk takes the regional cells too. A branch of one cluster or
# less stays on its branch buffer.
set tree_nets {}
dict for {name size} $branch_sizes {
  if {$size > $clock_cluster_size} {
    lappend tree_nets $name
  }
}
puts "clock_tree: [llength $tree_nets] of [llength $listed_nets] branches get a regional tree"
clock_tree_synthesis -clk_nets [concat $tree_nets [clock_nets sample_clk]] -root_buf $branch_buffer \
  -buf_list $branch_buffer -sink_clustering_buffer $region_leaf_buffer -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the register clock pins below a net, through buffers only
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
        continue
      }
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend found [pin_of $iterm]
      }
    }
  }
  return $found
}

proc branch_latencies {nets} {
  set latencies [dict create]
  foreach name $nets {
    set pins [registers_below [[ord::get_db_block] findNet $name]]
    dict set latencies $name [mean [lmap pin $pins {late_arrival $pin}]]
  }
  return $latencies
}

# Delay each early branch at its root to the latest branch. The branches differ by up to two gate stages and by
# the depth of their regional trees, which the tree builder does not balance across the listed nets. The delay
# of one balancing stage is measured after the first pass, and the second pass only mends the rounding.
set balance_buffer sg13g2_buf_4
set balance_step 0.13
set balance_count 0
set latencies [branch_latencies $listed_nets]
set target [tcl::mathfunc::max {*}[dict values $latencies]]
foreach {name latency} [lrange [lsort -real -decreasing -stride 2 -index 1 $latencies] 0 9] {
  puts [format "clock_tree: late branch %s, %d registers at %.3f ns" $name [dict get $branch_sizes $name] $latency]
}
set stages_added [dict create]
for {set pass 1} {$pass <= 2} {incr pass} {
  set values [dict values $latencies]
  puts [format "clock_tree: pass %d, %d branches from %.3f to %.3f ns, mean %.3f ns, target %.3f ns" $pass \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] $target]
  dict for {name latency} $latencies {
    set stages [expr {int(round(($target - $latency) / $balance_step))}]
    if {$stages < 1} {
      continue
    }
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    lassign [$driver getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set input [add_cell $balance_buffer delaybuf_branch_$balance_count $input $x [expr {$y - [um 3.78]}]]
      incr balance_count
    }
    [$driver findITerm A] connect $input
    dict incr stages_added $name $stages
  }
  estimate_parasitics -placement
  set before $latencies
  set latencies [branch_latencies $listed_nets]
  set delays {}
  dict for {name stages} $stages_added {
    lappend delays [expr {([dict get $latencies $name] - [dict get $before $name]) / $stages}]
  }
  if {$pass == 1} {
    set balance_step [mean $delays]
    puts [format "clock_tree: one balancing stage takes %.3f ns" $balance_step]
  }
  set stages_added [dict create]
}
set latencies [branch_latencies $listed_nets]
puts [format "clock_tree: %d balancing buffers, branches from %.3f to %.3f ns" $balance_count \
  [tcl::mathfunc::min {*}[dict values $latencies]] [tcl::mathfunc::max {*}[dict values $latencies]]]
report_fabric_tree "before SRAM chains"

# Drive each SRAM from its nearest sub-arm through copies of its gates and a chain of buffers. A chain is built,
# measured and built again with the number of stages that brings it to the lead.
proc build_sram_chain {inst driver stages} {
  global sram_clocks sram_gates sram_clock_buffer sram_chain_cells sram_chain_index sram_buffer_count
  set pins [dict get $sram_clocks $inst]
  lassign [[lindex $pins 0 0] getAvgXY] found pin_x pin_y
  set source [[$driver getFirstOutput] getInst]
  lassign [$source getLocation] x y
  set cells {}
  set net $driver
  foreach gate [dict get $sram_gates $inst] {
    set name clock_gate_sram_${sram_chain_index}_[llength $cells]
    set net [clone_gate [[ord::get_db_block] findInst $gate] $name $net $x [expr {$y + [um 3.78]}]]
    lappend cells [[ord::get_db_block] findInst $name]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {$stages == 1 ? 0.0 : 0.85 * $stage / ($stages - 1)}]
    set name sram_clock_buffer_$sram_buffer_count
    set net [add_cell $sram_clock_buffer $name $net [expr {$x + $fraction * ($pin_x - $x)}] \
      [expr {$y + $fraction * ($pin_y - $y)}] sram_clock_$sram_buffer_count]
    incr sram_buffer_count
    lappend cells [[ord::get_db_block] findInst $name]
  }
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  dict set sram_chain_cells $inst $cells
  incr sram_chain_index
}

proc remove_sram_chain {inst} {
  global sram_clocks sram_chain_cells
  foreach entry [dict get $sram_clocks $inst] {
    [lindex $entry 0] disconnect
  }
  foreach cell [dict get $sram_chain_cells $inst] {
    set output [[$cell findITerm [expr {[is_clock_gate $cell] ? "GCLK" : "X"}]] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

proc sram_arrival {inst} {
  global sram_clocks
  estimate_parasitics -placement
  set pin [pin_of [lindex [dict get $sram_clocks $inst] 0 0]]
  return [list [late_arrival $pin] [get_property $pin slew_max]]
}

set sram_chain_cells [dict create]
set sram_chain_index 0
set sram_buffer_count 0
set sram_stage_delay 0.12
dict for {inst pins} $sram_clocks {
  lassign [[lindex $pins 0 0] getAvgXY] found pin_x pin_y
  set nearest ""
  dict for {region net} $sub_arm_nets {
    lassign [region_centre $region] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $region $distance]
    }
  }
  lassign $nearest region distance
  set target [expr {[edge_register_latency $inst fabric_clk] - $sram_clock_lead}]
  set driver [dict get $sub_arm_nets $region]
  set stages [expr {max($distance > [um 150] ? 2 : 1, int(ceil($distance / double([um $sram_buffer_reach]))))}]
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    build_sram_chain $inst $driver $stages
    lassign [sram_arrival $inst] arrival slew
    set miss [expr {$arrival - $target}]
    puts [format "clock_tree: %s from %s through %d stages at %.3f ns (slew %.3f), target %.3f ns" [$inst getName] \
      [$driver getName] $stages $arrival $slew $target]
    if {abs($miss) <= 0.1} {
      break
    }
    if {$miss > 0 && $driver eq [dict get $sub_arm_nets $region]} {
      set driver [dict get $arm_nets $region]
    } elseif {$miss < 0} {
      incr stages [expr {max(1, int(round(-$miss / $sram_stage_delay)))}]
    } elseif {$stages > 1} {
      incr stages [expr {-max(1, int(round($miss / $sram_stage_delay)))}]
      set stages [expr {max(1, $stages)}]
    } else {
      break
    }
    remove_sram_chain $inst
  }
}
global_connect

# Legalize the tree
detailed_placement
check_placement -verbose
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement
save_stage 6_1_tree

# Report the tree and the timing at the slow corner
report_fabric_tree trial
report_slack trial
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_1_tree_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} > $build_dir/reports/6_1_tree_hold.rpt
report_clock_skew
