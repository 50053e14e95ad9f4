# Layout targets of the specification

source [file join [file dirname [file normalize [info script]]] layout_geometry.tcl]

set project [file normalize [file join [file dirname [info script]] ..]]
set final_dir $project/build/flow/palette_ep
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$final_dir/6_final.odb"}]
set synth_netlist [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "$final_dir/1_synth.v"}]
set specification $project/doc/specification.rst
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "A"}]

proc say {message} {
  puts "check_targets: $message"
  flush stdout
}

proc fail_now {message} {
  say "FAIL $message"
  exit 1
}



# Damage a copy of the database and expect the check to name each fault
if {[info exists ::env(SELF_TEST)]} {
  set work $project/build/checks/targets
  file mkdir $work
  set script [info script]
  proc run_check {db} {
    global script synth_netlist
    set status [catch {exec env -u SELF_TEST CHECK_DB=$db CHECK_SYNTH=$synth_netlist [info nameofexecutable] -exit -no_init \
      $script 2>@1} output]
    foreach line [split $output \n] {
      if {[string match check_targets:* $line]} {
        puts "  $line"
      }
    }
    return [list $status $output]
  }
  set missed 0

  say "self-test: a database that does not exist"
  lassign [run_check $work/missing.odb] status output
  if {$status == 0 || ![string match "*FAIL*does not exist*" $output]} {
    incr missed
  }

  read_db $database
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_metal2 [$tech findLayer TopMetal2]

  # Move echo_valid to the west edge above the revision B strip, and carrier_valid into the keep-out
  foreach {port x y} [list echo_valid 0 [expr {[lindex [box_um [$block getCoreArea]] 3] - 20.0}] carrier_valid 0 60.0] {
    set bterm [$block findBTerm $port]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [expr {[$box getDX]}]
    set height [expr {[$box getDY]}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    set x [expr {round($x * 1000)}]
    set y [expr {round($y * 1000)}]
    odb::dbBox_create $bpin $layer $x $y [expr {$x + max($width, $height)}] [expr {$y + min($width, $height)}]
    $bpin setPlacementStatus FIRM
    say "self-test: moved $port to the west edge at y = [expr {$y / 1000.0}] um"
  }

  # Turn a corner bank so that its pins face north
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_corner_bank2* [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setOrient MX
      $inst setPlacementStatus FIRM
      say "self-test: turned [$inst getName] to MX"
    }
  }

  # Draw a supply strap and a signal wire on TopMetal2
  set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $strap $top_metal2 400000 600000 900000 610000 STRIPE
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
      set encoder [odb::dbWireEncoder]
      $encoder begin [odb::dbWire_create $net]
      $encoder newPath $top_metal2 ROUTED
      $encoder addPoint 500000 700000
      $encoder addPoint 560000 700000
      $encoder end
      say "self-test: drew a VDD strap and a wire of [$net getName] on TopMetal2"
      break
    }
  }

  # Add cells that no repair made, enough to move utilization by five points. Every other one is marked as a
  # copy of a gate, as the tree stage marks its clock gate copies, which must not leave it out of the count.
  set master [[ord::get_db] findMaster sg13g2_mux4_1]
  set added 0
  set area 0.0
  while {$area < 70000.0} {
    set inst [odb::dbInst_create $block $master extra_cell_$added]
    $inst setLocation 400000 400000
    $inst setPlacementStatus PLACED
    if {$added % 2} {
      odb::dbStringProperty_create $inst copy_of extra_cell_0
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    incr added
  }
  say [format "self-test: added %d cells, %.0f um2" $added $area]

  # Revision B's rule is a floor, which added cells cannot break, so its copy also loses 100,000 um2 of logic
  # cells, which takes it about two points below the floor
  if {$revision eq "B"} {
    set removed 0
    set removed_area 0.0
    foreach inst [$block getInsts] {
      if {$removed_area >= 100000.0} {
        break
      }
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![regexp {^sg13g2_(nand|nor|and|or|xor|xnor|a2|o2|mux)} [$master getName]]
          || [string match extra_cell_* [$inst getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
      odb::dbInst_destroy $inst
      incr removed
    }
    say [format "self-test: removed %d logic cells, %.0f um2" $removed $removed_area]
  }
  write_db $work/damaged.odb

  say "self-test: the damaged database"
  lassign [run_check $work/damaged.odb] status output
  set patterns {
    "*FAIL utilization*"
    "*FAIL pins: * not on the north edge (echo_valid)*"
    "*FAIL pins: * in the keep-out (carrier_valid)*"
    "*FAIL orientation: *u_corner_bank2* pins face north*"
    "*FAIL TopMetal2: *"
  }
  # Revision B's core ends at the strip, so a west pin 20 um below its top lies below the strip, and only revision
  # A's copy can show the pin above it
  if {$revision eq "A"} {
    lappend patterns "*FAIL pins: * above the revision B strip*echo_valid*"
  }
  foreach pattern $patterns {
    if {[string match $pattern $output]} {
      say "self-test: caught $pattern"
    } else {
      say "self-test: MISSED $pattern"
      incr missed
    }
  }
  if {$status == 0 || $missed} {
    say "self-test: FAIL, a damaged input passed or a fault went unnamed"
    exit 1
  }
  say "self-test: PASS, every damaged input failed"
  exit 0
}

# Read the targets from the specification
say "reading $specification"
if {![file isfile $specification]} {
  fail_now "$specification does not exist"
}
set handle [open $specification]
set text [read $handle]
close $handle
regsub -all {\s+} $text " " text
if {![regexp {At (\d+)% the core area} $text -> percent]} {
  fail_now "the specification gives no starting utilization"
}
if {![regexp {the (\d+) x (\d+) um keep-out} $text -> keep_out keep_out_height] || $keep_out != $keep_out_height} {
  fail_now "the specification gives no square keep-out"
}
if {![regexp {revision B strip is (\d+) rows \(([0-9.]+) um\)} $text -> strip_rows strip]} {
  fail_now "the specification gives no depth of the revision B strip"
}
if {![regexp {to at least (\d+)% of the free area that remains} $text -> revision_b_percent]} {
  fail_now "the specification gives no utilization of revision B"
}
set utilization [expr {$percent / 100.0}]
set revision_b_share [expr {$revision_b_percent / 100.0}]
say "targets: utilization $percent%, revision B at least $revision_b_percent%, keep-out $keep_out x $keep_out um,\
  revision B strip $strip_rows rows ($strip um)"
say "targets: revision $revision"

# Read the database and the synthesized netlist
say "reading $database"
if {![file isfile $database]} {
  fail_now "$database does not exist"
}
read_db $database
set block [ord::get_db_block]
say "reading $synth_netlist"
if {![file isfile $synth_netlist]} {
  fail_now "$synth_netlist does not exist"
}
set handle [open $synth_netlist]
set synthesized [dict create]
foreach {- cell name} [regexp -all -line -inline {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\($} [read $handle]] {
  dict set synthesized $name $cell
}
close $handle
say "[dict size $synthesized] cells in the synthesized netlist"

set failures 0
proc check {passed message} {
  global failures
  if {$passed} {
    say "pass $message"
  } else {
    say "FAIL $message"
    incr failures
  }
}

# Outline
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
if {$revision eq "A"} {
  check [expr {abs($core_width / $core_height - 1.5) < 0.01}] [format "outline: core %.2f x %.2f um, %.3f wide to 1 high" \
    $core_width $core_height [expr {$core_width / $core_height}]]
} else {
  check [expr {abs($core_width / ($core_height + $strip) - 1.5) < 0.01}] \
    [format "outline: core %.2f x %.2f um, %.3f wide to 1 high with the %.2f um strip added back" \
    $core_width $core_height [expr {$core_width / ($core_height + $strip)}] $strip]
}

# Utilization, with each cell at its synthesized size and without fill, tree, repair or spare cells.
# The floorplan removes every synthesized buffer, so a buffer or inverter that the netlist does not name was added
# later, by port buffering, the tree or a repair. The tree stage also copies clock gates, and marks each copy with
# the gate that it copies (property copy_of), and puts a gate of its own on each spare pair (clock_gate_spare_gNN,
# with no copy_of); the specification counts the cells at the start of placement, before the tree, so both are tree
# cells too.
source $project/flow/clock_tree_procs.tcl
proc tree_gate {inst} {
  return [expr {[is_clock_gate $inst] && ([odb::dbStringProperty_find $inst copy_of] ne "NULL"
    || [regexp {^clock_gate_spare_g[0-9]+$} [$inst getName]])}]
}
set repair_pattern {^(fanout|wire|load_slew|rebuffer|split|max_length|max_cap|hold|place|gain|clone)[0-9]+$}
set tree_pattern {^(clkbuf_|clkinv_|clkload[0-9]|delaybuf_|cts)}
set db [ord::get_db]
set cell_area 0.0
set placed_area 0.0
set macro_area 0.0
set repair_area 0.0
set fill_area 0.0
set spare_area 0.0
set spare_cells 0
set resized 0
set counted 0
set matched 0
set foreign 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE" || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } elseif {[string match spare_* $name]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_cells
  } elseif {[regexp $repair_pattern $name] || [regexp $tree_pattern $name] || [tree_gate $inst]
      || (![dict exists $synthesized $name] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]])} {
    set repair_area [expr {$repair_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
    incr counted
    if {[dict exists $synthesized $name]} {
      incr matched
      regsub {^sg13g2_df} [dict get $synthesized $name] sg13g2_sdf original
      set family [regsub {_[0-9]+$} $original ""]
      if {$family ne [regsub {_[0-9]+$} [$master getName] ""]} {
        incr foreign
      } elseif {$original ne [$master getName]} {
        incr resized
        set master [$db findMaster $original]
        set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
      }
    }
    set cell_area [expr {$cell_area + $area}]
  }
}
# Sizing keeps a cell's function, so a netlist in which more than a few names carry another function is not
# the one that this database was built from.
say "utilization: $matched of $counted cells found in the synthesized netlist, $foreign of them with another function"
if {$matched < 0.5 * $counted || $foreign > 0.01 * $matched} {
  fail_now "$synth_netlist is not the netlist that $database was built from"
}
set keep_out_in_core [expr {max(0.0, $keep_out - $core_lx) * max(0.0, $keep_out - $core_ly)}]
set free_area [expr {$core_width * $core_height - $macro_area - $keep_out_in_core}]
say [format "utilization: %.0f um2 of port, tree and repair buffers, clock gate copies and spare pair gates and %.0f um2 of fill left out, %d resized cells counted at their synthesized size" \
  $repair_area $fill_area $resized]
say [format "utilization: %.1f%% as placed, with sizing" [expr {100.0 * $placed_area / $free_area}]]
set spares_apart [format "%d spare cells of %.0f um2 (%.2f points) apart" $spare_cells $spare_area \
  [expr {100.0 * $spare_area / $free_area}]]
set measured [expr {$cell_area / $free_area}]
if {$revision eq "A"} {
  check [expr {abs($measured - $utilization) <= 0.01}] [format "utilization %.1f%%: %.0f um2 of cells over %.0f um2 of core less SRAMs and keep-out, target %d%%, %s" \
    [expr {100.0 * $measured}] $cell_area $free_area $percent $spares_apart]
} else {
  # Revision B keeps release 1.0's strip while its cells reach the utilization with it (specification, Strip
  # depth); the figure with one row fewer in the strip is printed beside it
  set row_back [expr {$cell_area / ($free_area + $core_width * 3.78)}]
  check [expr {$measured >= $revision_b_share}] \
    [format "utilization %.2f%%: %.0f um2 of cells over %.0f um2 of core less SRAMs and keep-out, at least %.0f%%, and %.2f%% with one row fewer in the strip, %s" \
    [expr {100.0 * $measured}] $cell_area $free_area [expr {100 * $revision_b_share}] [expr {100.0 * $row_back}] \
    $spares_apart]
}

# Pins by edge
set keep_out_box [list $die_lx $die_ly [expr {$die_lx + $keep_out}] [expr {$die_ly + $keep_out}]]
set strip_floor [expr {$revision eq "A" ? $core_uy - $strip : $core_uy}]
set edges {
  west {carrier_* sample_clk sample_rst_n}
  south {ahb_* irq fabric_rst_n}
  north {echo_*}
  east {fabric_clk scan_*}
}
set planned [dict create]
set misplaced [dict create west {} south {} north {} east {}]
set stray {}
set in_keep_out {}
set above_strip {}
set highest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge ""
  foreach {side patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    lappend stray $name
    continue
  }
  dict incr planned $edge
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend stray $name
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      set sides {}
      if {$x1 <= $die_lx} { lappend sides west }
      if {$x2 >= $die_ux} { lappend sides east }
      if {$y1 <= $die_ly} { lappend sides south }
      if {$y2 >= $die_uy} { lappend sides north }
      if {$sides ne $edge || $x1 < $die_lx || $y1 < $die_ly || $x2 > $die_ux || $y2 > $die_uy} {
        dict lappend misplaced $edge $name
      }
      if {[overlaps [list $x1 $y1 $x2 $y2] $keep_out_box]} {
        lappend in_keep_out $name
      }
      if {"west" in $sides || "east" in $sides} {
        set highest [expr {max($highest, $y2)}]
        if {$y2 > $strip_floor} {
          lappend above_strip $name
        }
      }
    }
  }
}
check [expr {[llength $stray] == 0}] "pins: every port has a planned edge and a pin ([lrange $stray 0 4])"
foreach edge {west south north east} {
  set wrong [lsort -unique [dict get $misplaced $edge]]
  set count [expr {[dict exists $planned $edge] ? [dict get $planned $edge] : 0}]
  check [expr {$count > 0 && [llength $wrong] == 0}] \
    "pins: $count planned on the $edge edge, [llength $wrong] not on the $edge edge ([lrange $wrong 0 4])"
}
set in_keep_out [lsort -unique $in_keep_out]
check [expr {[llength $in_keep_out] == 0}] "pins: [llength $in_keep_out] in the keep-out ([lrange $in_keep_out 0 4])"
set above_strip [lsort -unique $above_strip]
check [expr {[llength $above_strip] == 0}] [format "pins: west and east pins end at %.2f um, %d above the revision B strip at %.2f um (%s)" \
  $highest [llength $above_strip] $strip_floor [lrange $above_strip 0 4]]

# Macro pins facing their bands
set banks 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set facing ""
  foreach {pattern side} {*u_history_bank* south *u_map_bank* north *u_corner_bank* south *u_transform_bank* north} {
    if {[string match $pattern $name]} {
      set facing $side
    }
  }
  incr banks
  set side [pin_side $inst]
  check [expr {$side eq $facing}] "orientation: $name [$inst getOrient], pins face $side, planned [expr {$facing eq "" ? "nowhere" : $facing}]"
}
check [expr {$banks == 10}] "orientation: $banks SRAMs, 10 planned"

# Nothing on TopMetal2
set tech [ord::get_db_tech]
set top_metal2 [$tech findLayer TopMetal2]
set top_via2 [$tech findLayer TopVia2]
if {$top_metal2 eq "NULL" || $top_via2 eq "NULL"} {
  fail_now "the technology has no TopMetal2 or TopVia2"
}
proc uses_top_metal2 {layer} {
  return [expr {[$layer getName] in {TopMetal2 TopVia2}}]
}
set drawn [dict create]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
        set layers [list [$via getTopLayer] [$via getBottomLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      foreach layer $layers {
        if {[uses_top_metal2 $layer]} {
          dict lappend drawn "supply wires" [$net getName]
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set operation [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {[uses_top_metal2 [$decoder getLayer]]} {
      dict lappend drawn "signal wires" [$net getName]
    }
    if {$operation == $::odb::dbWireDecoder_TECH_VIA && [uses_top_metal2 [[$decoder getTechVia] getTopLayer]]} {
      dict lappend drawn "signal wires" [$net getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne "NULL" && [uses_top_metal2 [$box getTechLayer]]} {
        dict lappend drawn pins [$bterm getName]
      }
    }
  }
}
foreach fill [$block getFills] {
  if {[uses_top_metal2 [$fill getTechLayer]]} {
    dict lappend drawn fill [$fill getId]
  }
}
foreach {kind label} {"supply wires" "nets with supply wires" "signal wires" "nets with signal wires" pins ports
    fill "fill shapes"} {
  set names [expr {[dict exists $drawn $kind] ? [lsort -unique [dict get $drawn $kind]] : {}}]
  check [expr {[llength $names] == 0}] "TopMetal2: [llength $names] $label ([lrange $names 0 4])"
}

# A blockage on TopMetal2 draws nothing, but the block's abstract would keep the chip's straps out of it
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[uses_top_metal2 [$box getTechLayer]]} {
    say "note: a routing blockage over [box_um $box] um covers TopMetal2, which the chip routes"
  }
}

if {$failures} {
  say "FAIL, $failures checks failed"
  exit 1
}
say "PASS"
