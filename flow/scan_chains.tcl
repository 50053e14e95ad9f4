# Palette-EP scan chains

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 5_1_global_place
set block [ord::get_db_block]

# Sort the scan flops by clock
set resets [list [dict get $design_data reset port]]
foreach reset [dict get $design_data more_resets] {
  lappend resets [dict get $reset port]
}
set domain [dict create sample_clk {} fabric_clk {}]
set clock_of [dict create]
foreach register [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $register]
  if {[[$inst getMaster] getName] ne $scan_flop_cell} {
    continue
  }
  set clock_pin [get_pins -of_objects $register -filter is_clock]
  set clocks [lmap clock [get_property $clock_pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || ![dict exists $domain $clocks]} {
    error "scan_chains: [$inst getName] is clocked by {$clocks}"
  }
  dict lappend domain $clocks $inst
  dict set clock_of $inst $clocks
}
puts "scan_chains: [llength [dict get $domain sample_clk]] sample_clk flops,\
  [llength [dict get $domain fabric_clk]] fabric_clk flops"

# Find the flops that may not end a chain: reset synchronizer stages and first stages fed from another clock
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
    if {![$iterm isOutputSignal]} {
      continue
    }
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
  return {}
}
set first_stages {}
dict for {inst clock} $clock_of {
  lassign [driver_of [$inst findITerm D]] kind source
  lassign [driver_of [$inst findITerm RESET_B]] reset_kind reset_source
  if {($kind eq "port" && $source in $resets) || ($reset_kind eq "port" && $reset_source in $resets)
      || ($kind eq "inst" && [dict exists $clock_of $source] && [dict get $clock_of $source] ne $clock)} {
    lappend first_stages $inst
  }
}
puts "scan_chains: [llength $first_stages] synchronizer stages kept off chain ends"

# Take the spare flops apart, in pairs by group
set spare_flops [dict create sample_clk {} fabric_clk {}]
foreach clock {sample_clk fabric_clk} {
  set kept {}
  foreach inst [dict get $domain $clock] {
    if {[string match spare_g* [$inst getName]]} {
      dict lappend spare_flops $clock $inst
    } else {
      lappend kept $inst
    }
  }
  dict set domain $clock $kept
  dict set spare_flops $clock [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $spare_flops $clock]]
}

# Put each spare pair after the nearest flop of its clock. A spare flop's only load is the next flop of its
# chain, and in the first build of release 1.2 the repairs sized up a spare flop whose link crossed the die.
proc insert_spares {order spares} {
  foreach {first second} $spares {
    lassign [$first getLocation] x y
    set nearest 0
    set distance -1
    set index 0
    foreach inst $order {
      lassign [$inst getLocation] other_x other_y
      set length [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < 0 || $length < $distance} {
        set distance $length
        set nearest $index
      }
      incr index
    }
    set order [linsert $order [expr {$nearest + 1}] $first $second]
  }
  return $order
}

# Order flops in a serpentine over horizontal bands, so that each chain stays local
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set band [um 40]
set chains [list [insert_spares [serpentine [dict get $domain sample_clk] $band] [dict get $spare_flops sample_clk]]]

# Keep the flops of each clock gate together, in a serpentine of their own, and take the gates in a serpentine
# of their centres. A link between two gates' branches needs hold buffers once the tree is built, while a link
# under one gate never did in run 14.
set by_gate [dict create]
foreach inst [dict get $domain fabric_clk] {
  set driver [[[$inst findITerm CLK] getNet] getName]
  dict lappend by_gate $driver $inst
}
set centres {}
dict for {driver insts} $by_gate {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $insts]
  set row [expr {$sum_y / $count / $band}]
  set along [expr {$row % 2 ? -$sum_x / $count : $sum_x / $count}]
  lappend centres [list $row $along $driver]
}
set fabric_order {}
foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $centres]]] {
  lappend fabric_order {*}[serpentine [dict get $by_gate [lindex $entry 2]] $band]
}
set fabric_order [insert_spares $fabric_order [dict get $spare_flops fabric_clk]]
puts "scan_chains: fabric_clk flops in [dict size $by_gate] clock-gate groups, with\
  [llength [dict get $spare_flops fabric_clk]] spare flops beside their nearest flops"
set length [expr {int(ceil([llength $fabric_order] / double($fabric_chains)))}]
for {set chain 0} {$chain < $fabric_chains} {incr chain} {
  lappend chains [lrange $fabric_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}

# Run each chain towards the end that lies nearer its scan_out pin, which keeps the shift-only net from the last
# flop to the port short
proc distance_to {inst bterm} {
  lassign [$inst getLocation] x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {abs($x - [box_centre_x $box]) + abs($y - [box_centre_y $box])}]
}
set directed {}
set chain 0
foreach flops $chains {
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {[distance_to [lindex $flops 0] $port] < [distance_to [lindex $flops end] $port]} {
    set flops [lreverse $flops]
  }
  lappend directed $flops
  incr chain
}

# Move a flop that may end a chain to the end of each chain
set stitched {}
foreach flops $directed {
  for {set last [expr {[llength $flops] - 1}]} {$last >= 0} {incr last -1} {
    if {[lindex $flops $last] ni $first_stages} {
      break
    }
  }
  if {$last < 0} {
    error "scan_chains: a chain holds only synchronizer stages"
  }
  lappend stitched [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
}

# Add an AND gate that passes a scan signal only in scan mode, so that the scan ports stay constant in operation
set scan_mode_net [[$block findBTerm scan_mode] getNet]
proc add_scan_gate {name input output near} {
  global block scan_gate_cell scan_mode_net
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate_cell] $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm X] connect $output
  $gate setLocation {*}[$near getLocation]
  $gate setPlacementStatus PLACED
}

# Stitch each chain from scan_in to scan_out
set chain 0
foreach flops $stitched {
  set first [lindex $flops 0]
  set gated_in [odb::dbNet_create $block scan_in_gated_$chain]
  add_scan_gate scan_in_gate_$chain [[$block findBTerm "scan_in\[$chain\]"] getNet] $gated_in $first
  set previous $gated_in
  foreach inst $flops {
    set pin [$inst findITerm SCD]
    if {[$pin getNet] ne "NULL"} {
      $pin disconnect
    }
    $pin connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Take the output port from its tie cell
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  add_scan_gate scan_out_gate_$chain $previous $port_net [lindex $flops end]
  puts "scan_chains: chain $chain holds [llength $flops] flops, ending on [[lindex $flops end] getName]"
  incr chain
}

# Buffer the ports, now that the scan ports drive and read flops
set_dont_use $dont_use_cells
with_scan_enables_free {
  buffer_ports
}
global_connect

# Check that every endpoint is constrained, now that no scan input floats
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set problems [sta::redirect_string_end]
puts -nonewline $problems
if {[string trim $problems] ne ""} {
  error "scan_chains: the constraints leave the problems above"
}

save_stage 5_2_scan_chains
