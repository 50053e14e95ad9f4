# Central channel crossings

set project [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(PROJECT_DIR)]} {
  set ::env(PROJECT_DIR) $project
}
if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) $project/build/flow/palette_ep
}
source $::env(PROJECT_DIR)/flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]

proc say {message} {
  puts "channel_crossings: $message"
  flush stdout
}

proc fail_now {message} {
  say "FAIL $message"
  exit 1
}

proc microns {value} {
  return [format %.2f [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Read the routed database
say "reading $database"
if {![file isfile $database]} {
  fail_now "$database does not exist"
}
read_db $database
set block [ord::get_db_block]

# Find the one SRAM whose name matches a pattern
proc find_bank {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail_now "[llength $found] SRAMs match $pattern, where exactly one was expected"
  }
  return [lindex $found 0]
}

# Place each channel between the inner banks of its row
set rows {}
foreach {row west_pattern east_pattern} {
  "corner banks" *u_corner_bank1* *u_corner_bank2*
  "map banks" *u_map_bank0* *u_map_bank1*
} {
  set west [[find_bank $west_pattern] getBBox]
  set east [[find_bank $east_pattern] getBBox]
  set low [$west xMax]
  set high [$east xMin]
  if {$high <= $low || [$west yMax] <= [$east yMin] || [$east yMax] <= [$west yMin]} {
    fail_now "$row: $west_pattern and $east_pattern leave no channel between them in one row"
  }
  set middle [expr {(min([$west yMin], [$east yMin]) + max([$west yMax], [$east yMax])) / 2.0}]
  dict set rows $row [list $low $high $middle]
  say "$row: inner banks $west_pattern and $east_pattern, middle line at y = [microns $middle] um"
}

# Count the vertical tracks strictly inside each channel, since a track on a bank edge lies half over the SRAM
set tracks {}
foreach layer_name {Metal2 Metal4} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
    fail_now "the block has no vertical $layer_name track grid"
  }
  set pitches {}
  for {set index 0} {$index < [$grid getNumGridPatternsX]} {incr index} {
    lappend pitches [microns [lindex [$grid getGridPatternX $index] 2]]
  }
  set grid_x [$grid getGridX]
  dict for {row bounds} $rows {
    lassign $bounds low high
    set count 0
    foreach x $grid_x {
      if {$x > $low && $x < $high} {
        incr count
      }
    }
    if {$count == 0} {
      fail_now "$row: no $layer_name track lies in the channel"
    }
    dict set tracks $row $layer_name $count
  }
  say "$layer_name tracks at [join [lsort -unique $pitches] {, }] um pitch"
}

# Walk the routed wire of every signal and clock net, point by point. A vertical segment crosses when its
# centre line runs from at or below the middle line to above it. Wire boxes are not used, because a wire on the
# Metal3 track 0.09 um from the middle line covers it with its width without crossing it.
say "decoding the routed wires"
set decoder [odb::dbWireDecoder]
set routed 0
set across {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set name [$net getName]
  $decoder begin $wire
  set previous {}
  while {[set operation [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$operation in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_VWIRE]} {
      set previous {}
      continue
    }

    # A short path starts at a junction on another layer, which the decoder does not give back as a point
    if {$operation == $::odb::dbWireDecoder_SHORT} {
      fail_now "net $name has a short path, whose first segment cannot be placed"
    }
    if {$operation ni [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      continue
    }
    lassign [$decoder getPoint] x y
    if {$previous ne {} && [lindex $previous 0] == $x} {
      set bottom [expr {min([lindex $previous 1], $y)}]
      set top [expr {max([lindex $previous 1], $y)}]
      dict for {row bounds} $rows {
        lassign $bounds low high middle
        if {$x > $low && $x < $high && $bottom <= $middle && $middle < $top} {
          dict set across $row [[$decoder getLayer] getName] $name [$net getSigType]
        }
      }
    }
    set previous [list $x $y]
  }
}
say "$routed signal and clock nets have a routed wire"
if {$routed == 0} {
  fail_now "$database holds no routed wire"
}

# Tally each row by layer, a net once per layer and once in all
set failures 0
set results {}
dict for {row bounds} $rows {
  lassign $bounds low high middle
  set all {}
  set layers {}
  if {[dict exists $across $row]} {
    dict for {layer names} [dict get $across $row] {
      dict set layers $layer [dict size $names]
      set all [dict merge $all $names]
    }
  }
  set nets [dict size $all]
  if {$nets == 0} {
    say "$row: FAIL no routed wire crosses the middle line in the channel"
    incr failures
    continue
  }
  set metal2 [expr {[dict exists $layers Metal2] ? [dict get $layers Metal2] : 0}]
  set metal3 [expr {[dict exists $layers Metal3] ? [dict get $layers Metal3] : 0}]
  set metal4 [expr {[dict exists $layers Metal4] ? [dict get $layers Metal4] : 0}]
  set others [dict remove $layers Metal2 Metal3 Metal4]
  set clocks [llength [lsearch -all [dict values $all] CLOCK]]
  set track_count [expr {[dict get $tracks $row Metal2] + [dict get $tracks $row Metal4]}]
  set use [expr {double($nets) / $track_count}]

  say "$row: channel [microns $low] to [microns $high] um ([microns [expr {$high - $low}]] um)"
  say "$row: tracks Metal2 [dict get $tracks $row Metal2] + Metal4 [dict get $tracks $row Metal4]"
  say "$row: nets across $nets ($metal4 on Metal4, $metal2 on Metal2, $metal3 with a Metal3 jog,\
    $clocks of them clock nets)"
  if {[dict size $others]} {
    say "$row: also across on [join [lmap {layer count} $others {list $layer $count}] {, }]"
  }
  set verdict [expr {$use > $channel_track_use ? "FAIL" : "pass"}]
  say [format "%s: %s track use %.1f%%, limit %.0f%%" $row $verdict [expr {100.0 * $use}] \
    [expr {100.0 * $channel_track_use}]]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  lappend results [list $row "[microns $low] to [microns $high]" [microns [expr {$high - $low}]] \
    "[dict get $tracks $row Metal2] + [dict get $tracks $row Metal4]" $nets $metal4 $metal2 $metal3 \
    [format %.1f%% [expr {100.0 * $use}]]]
}

# Summary
set columns {%-12s %-18s %7s %11s %5s %7s %7s %7s %6s}
say [format $columns row "channel, um" "width" "tracks" nets Metal4 Metal2 Metal3 use]
foreach result $results {
  say [format $columns {*}$result]
}
if {$failures} {
  say "FAIL, $failures of [dict size $rows] channel rows failed"
  exit 1
}
say "PASS"
