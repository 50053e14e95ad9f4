# Clock trees by level

set project [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$project/build/flow/palette_ep/6_final.odb"}]
set sdc [expr {[info exists ::env(CHECK_FUNC_SDC)] ? $::env(CHECK_FUNC_SDC) : "$project/constraints/palette_ep_func.sdc"}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set corners [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]

proc say {message} {
  puts "clock_levels: $message"
  flush stdout
}

proc fail_now {message} {
  say "FAIL $message"
  exit 1
}

# Check the inputs
say "reading $database at the $corner corner"
if {![dict exists $corners $corner]} {
  fail_now "corner $corner is none of [dict keys $corners]"
}
if {![file isfile $database]} {
  fail_now "$database does not exist"
}
if {![file isfile $sdc]} {
  fail_now "$sdc does not exist"
}
set slew_limit [expr {[info exists ::env(CHECK_CLOCK_SLEW)] ? $::env(CHECK_CLOCK_SLEW) : ""}]
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
  if {![file isfile $spef]} {
    fail_now "$spef does not exist"
  }
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_now "$database holds no block"
}

# Read the kit's Liberty and the SRAMs' at this corner
lassign [dict get $corners $corner] cell_corner sram_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$cell_corner.lib
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macro_names] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Read the functional mode with the clocks propagated through the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {$spef ne ""} {
  read_spef $spef
  say "parasitics from $spef"
} else {
  # Estimate with the wire RC of the flow's own stages, which was fitted to extraction, so that a placed database
  # is seen as the clock tree stage saw it
  if {![info exists ::env(PROJECT_DIR)]} {
    set ::env(PROJECT_DIR) $project
  }
  source $project/flow/settings.tcl
  if {![dict exists $estimate_capacitance $corner]} {
    fail_now "the flow has no estimate RC for the $corner corner, so give CHECK_SPEF"
  }
  dict for {layer capacitance} [dict get $estimate_capacitance $corner] {
    set_layer_rc -layer $layer -resistance [dict get $estimate_resistance $layer] -capacitance $capacitance
  }
  set_wire_rc -signal -resistance $estimate_signal_resistance \
    -capacitance [dict get $estimate_signal_capacitance $corner]
  estimate_parasitics -placement
  say "parasitics estimated from placement with the flow's wire RC"
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# Sum the centre lines of a routed net from the points of its wire paths
proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last {}
  while {1} {
    set code [$decoder next]
    if {$code == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set last {}
    } elseif {$code == $odb::dbWireDecoder_JUNCTION} {
      set last [lrange [$decoder getPoint] 0 1]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        incr total [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    }
  }
  return [microns $total]
}

# Measure half the perimeter of the box around the pins, for databases without routes
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Name the kind of a cell that passes the clock on. Anything else fails the report.
proc tree_kind {inst clock} {
  set name [string map {\\ ""} [$inst getName]]
  set cell [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?lgcp_} $cell]} {
    return [expr {[regexp {^clock_gate_spare_g[0-9]+$} $name] ? "spare clock gates" : "clock gates"}]
  }
  if {[regexp {^sg13g2_mux} $cell]} {
    return "clock muxes"
  }
  if {[regexp {^sg13g2_inv_} $cell] && [regexp {^clkinv_} $name]} {
    return "tree inverters"
  }
  if {![regexp {^sg13g2_buf_} $cell]} {
    return ""
  }
  if {$name eq "clkbuf_0_$clock"} {
    return "root buffer"
  }
  if {[regexp {^clkbuf_leaf_} $name]} {
    return "leaf buffers"
  }
  if {[regexp {^delaybuf_} $name]} {
    return "delay buffers"
  }
  if {[regexp {^clkbuf_} $name] || [regexp {^clock_split_[0-9]+_buffer_[0-9]+$} $name]} {
    return "branch buffers"
  }
  if {[regexp {^(route_)?channel_buffer_[0-9]+$} $name]} {
    return "channel buffers"
  }
  if {[regexp {^sram_clock_buffer_[0-9]+$} $name] || [regexp {^macro_clock_[0-9]+_buffer_[0-9]+$} $name]} {
    return "SRAM clock buffers"
  }
  if {[regexp {^clock_(sink|slew_[0-9]+)(_[0-9]+)?_buffer_[0-9]+$} $name]} {
    return "clock sink buffers"
  }
  if {[regexp {^(rebuffer|split|wire|fanout|load_slew|max_cap)[0-9]+$} $name]} {
    return "repair buffers"
  }
  return ""
}
set kind_order {"root buffer" "branch buffers" "channel buffers" "delay buffers" "leaf buffers" "tree inverters"
  "clock muxes" "clock gates" "spare clock gates" "SRAM clock buffers" "clock sink buffers" "repair buffers"}

# Walk one clock from its port, level by level, and keep the nets, cells and pins of each level. Below a clock
# gate whose output carries no clock in the mode the nets are marked stopped, and their clock pins are held apart
# from the sinks.
proc walk_clock {clock} {
  global block
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail_now "$clock has no port or no net on its port"
  }
  set tree [dict create nets {} unknown {} diodes 0 stopped_gates {}]
  set level 0
  set current [list [get_nets [[$port getNet] getName]]]
  set stopped_nets [dict create]
  while {[llength $current]} {
    set next {}
    foreach net $current {
      set db_net [sta::sta_to_db_net $net]
      set stopped [dict exists $stopped_nets [get_full_name $net]]
      set loads {}
      set sinks {}
      set held {}
      set children {}
      foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] ne "input"} {
          continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
          dict incr tree diodes
          continue
        }
        lappend loads $pin
        if {[$master isBlock] || [get_property $pin is_register_clock]} {
          if {$stopped} {
            lappend held $pin
          } else {
            lappend sinks $pin
          }
          continue
        }
        set kind [tree_kind $inst $clock]
        if {$kind eq ""} {
          dict lappend tree unknown "[get_full_name $pin] ([$master getName])"
          continue
        }
        set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
        set stops [expr {!$stopped && [regexp {clock gates$} $kind] &&
          ![llength [concat {*}[lmap output $outputs {get_property $output clocks}]]]}]
        if {$stops} {
          dict lappend tree stopped_gates $inst
        }
        foreach output $outputs {
          set child [get_nets -quiet -of_objects $output]
          if {$child eq ""} {
            continue
          }
          lappend children [get_full_name $child]
          lappend next $child
          dict set tree driver [get_full_name $child] [list $inst $kind]
          if {$stopped || $stops} {
            dict set stopped_nets [get_full_name $child] 1
          }
        }
      }
      dict set tree nets [get_full_name $net] [dict create level $level db $db_net loads $loads sinks $sinks \
        held $held stopped $stopped children $children]
    }
    set current $next
    incr level
  }
  return $tree
}

# Count the sinks below every net, deepest level first
proc sinks_below {tree} {
  set below [dict create]
  set names [lsort -command [list apply {{nets a b} {
    expr {[dict get $nets $b level] - [dict get $nets $a level]}
  }} [dict get $tree nets]] [dict keys [dict get $tree nets]]]
  foreach name $names {
    set entry [dict get $tree nets $name]
    set pins [dict get $entry sinks]
    foreach child [dict get $entry children] {
      lappend pins {*}[dict get $below $child]
    }
    dict set below $name $pins
  }
  return $below
}

proc statistics {values} {
  if {![llength $values]} {
    return {0.0 0.0 0.0}
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

proc short_cell {name} {
  return [regsub {^sg13g2_} $name ""]
}

set failures 0
set summary {}
set routed_database 0
foreach clock {fabric_clk sample_clk} {
  if {[get_clocks -quiet $clock] eq ""} {
    say "FAIL $clock is not a clock of [file tail $sdc]"
    incr failures
    continue
  }
  say "walking $clock"
  set tree [walk_clock $clock]
  set nets [dict get $tree nets]
  if {[llength [dict get $tree unknown]]} {
    say "FAIL $clock passes through [llength [dict get $tree unknown]] cells of no known tree kind:\
      [join [lrange [dict get $tree unknown] 0 4] {, }]"
    incr failures
  }
  set below [sinks_below $tree]
  set port_net [[[$block findBTerm $clock] getNet] getName]
  set all_sinks [dict get $below $port_net]
  if {![llength $all_sinks]} {
    say "FAIL $clock reaches no register or SRAM clock pin"
    incr failures
    continue
  }

  # Gather each level
  set levels [dict create]
  dict for {name entry} $nets {
    set level [dict get $entry level]
    dict lappend levels $level $name
  }
  set clock_wire 0.0
  set clock_span 0.0
  set rows {}
  set over_limit {}
  foreach level [lsort -integer [dict keys $levels]] {
    set cells [dict create]
    set area 0.0
    set wire 0.0
    set span 0.0
    set fanouts {}
    set direct 0
    set reached 0
    set slews {}
    set arrivals {}
    set worst_pin ""
    set worst_slew 0.0
    foreach name [dict get $levels $level] {
      set entry [dict get $nets $name]
      if {$level > 0} {
        lassign [dict get $tree driver $name] inst kind
        dict incr cells [short_cell [[$inst getMaster] getName]]
        set area [expr {$area + [area_of $inst]}]
      }
      set length [routed_length [dict get $entry db]]
      set wire [expr {$wire + $length}]
      set span [expr {$span + [net_span [dict get $entry db]]}]
      lappend fanouts [llength [dict get $entry loads]]
      incr direct [llength [dict get $entry sinks]]
      incr reached [llength [dict get $below $name]]
      foreach pin [dict get $entry loads] {
        set slew [get_property $pin slew_max]
        lappend slews $slew
        if {![dict get $entry stopped]} {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_pin [get_full_name $pin]
        }
        if {$slew_limit ne "" && $slew > $slew_limit} {
          set source [expr {$level == 0 ? "the port" : [[lindex [dict get $tree driver $name] 0] getName]}]
          lappend over_limit [list $level [get_full_name $pin] $slew $source]
        }
      }
    }
    set clock_wire [expr {$clock_wire + $wire}]
    set clock_span [expr {$clock_span + $span}]
    lassign [statistics $slews] - slew_mean slew_worst
    lassign [statistics $arrivals] - arrival_mean -
    set types [join [lmap {cell count} [lsort -stride 2 -index 0 $cells] {format "%s %d" $cell $count}] ", "]
    if {$level == 0} {
      set types port
    }
    lappend rows [list $level [tcl::mathop::+ 0 {*}[dict values $cells]] $area \
      [llength [dict get $levels $level]] $wire $span [tcl::mathfunc::min {*}$fanouts] \
      [tcl::mathfunc::max {*}$fanouts] $direct $reached $slew_worst $slew_mean $arrival_mean $types $worst_pin]
  }
  if {$clock_wire > 0} {
    set routed_database 1
  }

  # Print the table by level
  say "$clock by level, $corner corner, functional mode"
  set border "===== ===== ========= ===== ========= ========= ======= ===== ====== ====== ====== ====== ======="
  puts $border
  puts "level cells area um2  nets  wire um   span um   fanout  sinks sinks  slew   slew   arrive cell types"
  puts "                                                        on    below  worst  mean   mean"
  puts $border
  foreach row $rows {
    lassign $row level count area net_count wire span low high direct reached worst mean arrival types -
    puts [format "%5d %5d %9.1f %5d %9.1f %9.1f %3d-%-3d %5d %6d %6.3f %6.3f %6.3f  %s" $level $count $area \
      $net_count $wire $span $low $high $direct $reached $worst $mean $arrival $types]
  }
  puts $border
  foreach row $rows {
    say [format "%s: level %d, worst slew %.3f ns at %s" $clock [lindex $row 0] [lindex $row 10] [lindex $row 14]]
  }

  # List the tree pins over the slew asked for
  if {$slew_limit ne ""} {
    say [format "%s: %d tree pins over %.3f ns" $clock [llength $over_limit] $slew_limit]
    foreach entry [lsort -real -decreasing -index 2 $over_limit] {
      say [format "%s: over %.3f ns, level %d, %s at %.3f ns, driven by %s" $clock $slew_limit {*}$entry]
    }
  }

  # Gates that stop the clock in this mode
  set held 0
  dict for {name entry} $nets {
    incr held [llength [dict get $entry held]]
  }
  set stopped_gates [dict get $tree stopped_gates]
  say [format "%s: %d clock gates stop the clock in this mode (%d spare clock gates), %d clock pins behind them in\
    the slew columns and out of the sinks and arrivals" $clock [llength $stopped_gates] \
    [llength [lmap inst $stopped_gates {expr {[tree_kind $inst $clock] eq "spare clock gates" ? 1 : [continue]}}]] \
    $held]

  # Area by kind
  set kinds [dict create]
  set kind_areas [dict create]
  foreach kind $kind_order {
    dict set kind_areas $kind 0.0
  }
  set gates {}
  set root ""
  dict for {name driver} [dict get $tree driver] {
    lassign $driver inst kind
    dict incr kinds $kind
    dict set kind_areas $kind [expr {[dict get $kind_areas $kind] + [area_of $inst]}]
    if {$kind eq "clock gates"} {
      lappend gates [list $inst $name]
    }
    if {$kind eq "root buffer"} {
      set root $inst
    }
  }
  set cell_count 0
  set cell_area 0.0
  say "$clock tree cells by kind"
  puts "================== ===== ========="
  puts "kind               cells area um2"
  puts "================== ===== ========="
  foreach kind $kind_order {
    if {![dict exists $kinds $kind]} {
      continue
    }
    puts [format "%-18s %5d %9.1f" $kind [dict get $kinds $kind] [dict get $kind_areas $kind]]
    incr cell_count [dict get $kinds $kind]
    set cell_area [expr {$cell_area + [dict get $kind_areas $kind]}]
  }
  puts [format "%-18s %5d %9.1f" total $cell_count $cell_area]
  puts "================== ===== ========="

  # Sinks, wire and insertion
  set registers {}
  set srams 0
  foreach pin $all_sinks {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      incr srams
    } else {
      lappend registers $pin
    }
  }
  lassign [statistics [lmap pin $registers {get_property $pin arrival_max_rise}]] low mean high
  say [format "%s: %d register clock pins and %d SRAM clock pins, %d tree cells (%.1f um2), %d nets" $clock \
    [llength $registers] $srams $cell_count $cell_area [dict size $nets]]
  say [format "%s: routed wire %.1f um (centre lines of the database wires), pin span %.1f um, %d antenna diodes" \
    $clock $clock_wire $clock_span [dict get $tree diodes]]
  say [format "%s: register insertion %.3f min, %.3f mean, %.3f max, skew %.3f ns" $clock $low $mean $high \
    [expr {$high - $low}]]

  # Root buffer against the port
  set port_box [[$block findBTerm $clock] getBBox]
  set port_point [list [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]] \
    [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
  if {$root eq ""} {
    say "$clock: no cell named clkbuf_0_$clock, so no root buffer is measured"
  } else {
    set root_point [centre_of $root]
    say [format "%s: port at (%.1f, %.1f), root buffer %s at (%.1f, %.1f), %.1f um apart (dx %.1f, dy %.1f)" $clock \
      {*}$port_point [$root getName] {*}$root_point [distance $port_point $root_point] \
      [expr {[lindex $root_point 0] - [lindex $port_point 0]}] [expr {[lindex $root_point 1] - [lindex $port_point 1]}]]
  }
  foreach child [dict get $nets $port_net children] {
    set inst [lindex [dict get $tree driver $child] 0]
    say [format "%s: on the port net, %s (%s) at %.1f um from the port, %d sinks below" $clock [$inst getName] \
      [[$inst getMaster] getName] [distance $port_point [centre_of $inst]] [llength [dict get $below $child]]]
  }

  # Clock gates against their registers
  set gate_distances {}
  set gate_fanouts {}
  set gate_registers {}
  foreach gate $gates {
    lassign $gate inst name
    set pins {}
    foreach pin [dict get $below $name] {
      set register [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$register getMaster] isBlock]} {
        lappend pins $register
      }
    }
    set fanout [llength [dict get $nets $name loads]]
    lappend gate_fanouts $fanout
    lappend gate_registers [llength $pins]
    if {![llength $pins]} {
      say "$clock: gate [$inst getName] drives no register"
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach register $pins {
      lassign [centre_of $register] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centroid [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    set apart [distance [centre_of $inst] $centroid]
    lappend gate_distances $apart
    say [format "%s: gate %s, fanout %d, %d registers below, %.1f um from their centroid" $clock [$inst getName] \
      $fanout [llength $pins] $apart]
  }
  if {[llength $gates]} {
    lassign [statistics $gate_fanouts] fanout_low fanout_mean fanout_high
    lassign [statistics $gate_registers] register_low register_mean register_high
    lassign [statistics $gate_distances] - distance_mean distance_high
    say [format "%s: %d clock gates, fanout %d to %d (mean %.1f), %d to %d registers below (mean %.1f),\
      %.1f um mean and %.1f um max from their register centroid" $clock [llength $gates] $fanout_low $fanout_high \
      $fanout_mean $register_low $register_high $register_mean $distance_mean $distance_high]
  } else {
    say "$clock: no clock gates"
  }
  set spare_gates [expr {[dict exists $kinds "spare clock gates"] ? [dict get $kinds "spare clock gates"] : 0}]
  set gate_area [expr {[dict get $kind_areas "clock gates"] + [dict get $kind_areas "spare clock gates"]}]
  lappend summary [list $clock [llength $registers] $srams $cell_count [expr {$cell_area - $gate_area}] $gate_area \
    $clock_wire [expr {[llength $gates] + $spare_gates}]]
}

# Both clocks
say "summary, $corner corner"
set border "========== ========= ===== ===== =========== ========= ========== ====="
puts $border
puts "clock      registers SRAM  cells buffers um2 gates um2 wire um    gates"
puts $border
foreach row $summary {
  puts [format "%-10s %9d %5d %5d %11.1f %9.1f %10.1f %5d" {*}$row]
}
puts $border
if {!$routed_database} {
  say "no clock net carries a routed wire, so the wire column is 0 and the pin span stands in for it"
}

if {$failures} {
  say "FAIL, $failures problems"
  exit 1
}
say "done"
