# Palette-EP spare cells

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 4_grid
set block [ord::get_db_block]
set db [ord::get_db]

# Group cells: the flops fill the lower row of the block, the gates the upper one, from the west edge
set spare_flops {flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1}
set spare_gates {tielo_0 sg13g2_tielo inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 nor sg13g2_nor2_1 mux_0 sg13g2_mux2_1
  mux_1 sg13g2_mux2_1 nand sg13g2_nand2_1 a21oi_0 sg13g2_a21oi_1 a21oi_1 sg13g2_a21oi_1 buf sg13g2_buf_4
  tiehi sg13g2_tiehi tielo_1 sg13g2_tielo}
set spare_ties {
  high {tiehi L_HI flop_0 RESET_B flop_1 RESET_B nand A nand B mux_0 A0 mux_0 A1 mux_1 A0}
  low_0 {tielo_0 L_LO flop_0 D flop_1 D inv_0 A inv_1 A nor A nor B mux_0 S mux_1 S}
  low_1 {tielo_1 L_LO a21oi_0 A1 a21oi_0 A2 a21oi_0 B1 a21oi_1 A1 a21oi_1 A2 a21oi_1 B1 buf A mux_1 A1}
}
set block_width [um 33.60]
set row_height [um 3.78]

# Find the row that starts at a y and spans x to x + width
proc row_at {y x width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] >= $x + $width} {
      return $row
    }
  }
  return ""
}

proc group_name {number} {
  return [format spare_g%02d $number]
}

# Place one row of a group's cells side by side, creating those that do not exist yet
proc place_row {prefix cells x y} {
  global block db block_width
  set row [row_at $y $x $block_width]
  if {$row eq ""} {
    error "spares: ${prefix} leaves the rows at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  }
  foreach {role master} $cells {
    set inst [$block findInst ${prefix}_$role]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$role]
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x [[$inst getMaster] getWidth]
  }
}

# Tie a group's inputs, each tie net to its own tie cell. The second multiplexer's A1 sits on the second low net,
# so that the high net keeps a load free for the clock gate's GATE pin, which a change that takes a flop moves
# there.
proc tie_group {prefix} {
  global block spare_ties
  dict for {tie pins} $spare_ties {
    set net [$block findNet ${prefix}_$tie]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${prefix}_$tie]
      $net setSigType SIGNAL
    }
    foreach {role pin} $pins {
      set iterm [[$block findInst ${prefix}_$role] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
}

set places [spare_table $revision]

# Number the places: revision A's in table order, revision B's after the group of revision A whose flops it
# takes, pairing places and groups of one clock, with revision A's places scaled as global placement scales its
# start places
if {$revision eq "A"} {
  set numbered {}
  set number 0
  foreach place $places {
    lappend numbered $number $place
    incr number
  }
} else {
  set locations [open $build_dir/1_synth.locations]
  set bounds [revision_b_bounds [gets $locations]]
  close $locations
  set a_places {}
  set number 0
  foreach group [spare_table A] {
    lassign $group a_x a_y a_clock
    foreach flop {flop_0 flop_1} {
      if {[$block findInst [group_name $number]_$flop] eq "NULL"} {
        error "spares: revision A's [group_name $number]_$flop is missing from the netlist"
      }
    }
    lappend a_places [list $a_x [revision_b_y $a_y $bounds] $a_clock]
    incr number
  }
  proc place_distance {place other} {
    return [expr {[ord::dbu_to_microns [expr {abs([lindex $place 0] - [lindex $other 0]) + \
      abs([lindex $place 1] - [lindex $other 1])}]]}]
  }

  # Pair nearest first
  set pairs {}
  set index 0
  foreach place $places {
    set number 0
    foreach a_place $a_places {
      if {[lindex $place 2] eq [lindex $a_place 2]} {
        lappend pairs [list [place_distance $place $a_place] $index $number]
      }
      incr number
    }
    incr index
  }
  set group_at [dict create]
  set taken [dict create]
  foreach pair [lsort -real -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $pairs]]] {
    lassign $pair distance index number
    if {[dict exists $group_at $index] || [dict exists $taken $number]} {
      continue
    }
    dict set group_at $index $number
    dict set taken $number 1
  }
  if {[dict size $group_at] != [llength $places]} {
    error "spares: [expr {[llength $places] - [dict size $group_at]}] places of revision B found no group"
  }

  # Swap the groups of two places while that lowers the sum of squared distances. Nearest first leaves the last
  # groups of each clock hundreds of um from their places, and a flop moved that far stretches its chain links.
  set swapped 1
  while {$swapped} {
    set swapped 0
    for {set first 0} {$first < [llength $places]} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $places]} {incr second} {
        set place [lindex $places $first]
        set other [lindex $places $second]
        if {[lindex $place 2] ne [lindex $other 2]} {
          continue
        }
        set group [lindex $a_places [dict get $group_at $first]]
        set other_group [lindex $a_places [dict get $group_at $second]]
        set kept [expr {[place_distance $place $group] ** 2 + [place_distance $other $other_group] ** 2}]
        set crossed [expr {[place_distance $place $other_group] ** 2 + [place_distance $other $group] ** 2}]
        if {$crossed < $kept - 1e-6} {
          set number [dict get $group_at $first]
          dict set group_at $first [dict get $group_at $second]
          dict set group_at $second $number
          set swapped 1
        }
      }
    }
  }
  set numbered {}
  dict for {index number} $group_at {
    set place [lindex $places $index]
    lappend numbered $number $place
    puts [format "spares: %s takes the place %.1f um from revision A's" [group_name $number] \
      [place_distance $place [lindex $a_places $number]]]
  }
}

# Build each group and join its flops to their clock and to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {number place} $numbered {
  lassign $place x y clock
  set prefix [group_name $number]
  set west [expr {$x - $block_width / 2}]
  place_row $prefix $spare_flops $west [expr {$y - $row_height}]
  place_row $prefix $spare_gates $west $y
  tie_group $prefix
  set port [[$block findBTerm $clock] getNet]
  foreach flop {flop_0 flop_1} {
    set inst [$block findInst ${prefix}_$flop]
    if {$revision eq "A"} {
      [$inst findITerm CLK] connect $port
      [$inst findITerm SCE] connect $scan_enable
      set output [odb::dbNet_create $block ${prefix}_q_[string index $flop end]]
      [$inst findITerm Q] connect $output
    }
    foreach pin [expr {$revision eq "A" ? {CLK SCE Q} : {CLK SCE SCD Q}}] {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        error "spares: ${prefix}_$flop has no net on $pin"
      }
    }
    if {[[$inst findITerm CLK] getNet] ne $port} {
      error "spares: ${prefix}_$flop is not clocked by $clock"
    }
  }
  puts [format "spares: %s at (%.2f, %.2f) on %s" $prefix [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock]
}

# Check that no group overlaps another or a fixed cell
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts $inst
  }
}
set overlaps 0
foreach inst [$block getInsts] {
  if {![$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  foreach spare $spare_insts {
    set other [$spare getBBox]
    if {$spare ne $inst && [$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
        && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      puts "spares: [$spare getName] overlaps [$inst getName]"
      incr overlaps
    }
  }
}
if {$overlaps} {
  error "spares: $overlaps overlaps of spare cells with fixed cells"
}

# Check that every point where a register's centre can lie is within reach of a group. Along a row the reach of
# each group is an interval, so their union must cover the row.
set reach [um $spare_reach]
set margin [um 8.4]
set farthest 0
set farthest_at ""
set uncovered 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set start [expr {[$box xMin] + $margin}]
  set end [expr {[$box xMax] - $margin}]
  if {$end < $start} {
    continue
  }
  set intervals {}
  set near {}
  foreach {number place} $numbered {
    lassign $place x y
    set left [expr {$reach - abs($middle - $y)}]
    if {$left >= 0} {
      lappend intervals [list [expr {$x - $left}] [expr {$x + $left}]]
      lappend near [list $x [expr {abs($middle - $y)}]]
    }
  }
  set covered $start
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$low > $covered} {
      break
    }
    set covered [expr {max($covered, $high)}]
  }
  if {$covered < $end} {
    puts [format "spares: row %s is out of reach at x = %.2f um" [$row getName] [ord::dbu_to_microns $covered]]
    incr uncovered
    continue
  }
  for {set point $start} {$point <= $end} {incr point [um 2.0]} {
    set nearest $reach
    foreach group $near {
      lassign $group x dy
      set nearest [expr {min($nearest, abs($point - $x) + $dy)}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [list $point $middle]
    }
  }
}
if {$uncovered} {
  error "spares: $uncovered rows hold points farther than $spare_reach um from every group"
}
puts [format "spares: every row point within %.2f um of a group, the farthest at (%.2f, %.2f)" \
  [ord::dbu_to_microns $farthest] {*}[lmap value $farthest_at {ord::dbu_to_microns $value}]]

# Power the cells, then keep the gates, ties and tie nets from repair. OpenDB refuses to connect a pin of a
# dont_touch cell, and global_connect skips one, so the mark comes last.
global_connect
set area 0
foreach inst $spare_insts {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  if {![string match *_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_g[0-9]+_(high|low_[01])$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts [format "spares: %d groups, %d cells, %.2f um2" [expr {[llength $numbered] / 2}] [llength $spare_insts] \
  [expr {$area / 1.0e6}]]

save_stage 4_spares
