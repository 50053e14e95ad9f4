# Revision B pins against revision A

set project [file normalize [file join [file dirname [info script]] ..]]
set final_dir $project/build/flow/palette_ep
set database_a [expr {[info exists ::env(PINS_A)] ? $::env(PINS_A) : "$final_dir/6_final.odb"}]
set database_b [expr {[info exists ::env(PINS_B)] ? $::env(PINS_B) : ""}]
set specification $project/doc/specification.rst

proc say {message} {
  puts "compare_pins: $message"
  flush stdout
}

proc fail_now {message} {
  say "FAIL $message"
  exit 1
}

set failures 0
proc check {group passed message} {
  global failures
  if {$passed} {
    say "$group: PASS $message"
  } else {
    say "$group: FAIL $message"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Read the keep-out and the strip from the specification
say "reading $specification"
if {![file isfile $specification]} {
  fail_now "$specification does not exist"
}
set handle [open $specification]
set text [read $handle]
close $handle
regsub -all {\s+} $text " " text
if {![regexp {the (\d+) x (\d+) um keep-out} $text -> keep_out keep_out_height] || $keep_out != $keep_out_height} {
  fail_now "the specification gives no square keep-out"
}
if {![regexp {revision B strip is (\d+) rows \(([0-9.]+) um\)} $text -> strip_rows strip_um]} {
  fail_now "the specification gives no depth of the revision B strip"
}
say "specification: keep-out $keep_out x $keep_out um, revision B strip $strip_rows rows ($strip_um um)"

# Read both databases
proc open_block {path} {
  say "reading $path"
  if {$path eq "" || ![file isfile $path]} {
    fail_now "database '$path' does not exist (set PINS_A and PINS_B)"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail_now "cannot read $path: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail_now "$path holds no block"
  }
  return [$chip getBlock]
}
set block_a [open_block $database_a]
set block_b [open_block $database_b]
set dbu [$block_a getDbUnitsPerMicron]

# Describe every box of a port as {layer xMin yMin xMax yMax status}, in a fixed order
proc port_boxes {bterm {shift 0}} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
      lappend boxes [list $layer [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}] \
        [$bpin getPlacementStatus]]
    }
  }
  return [lsort $boxes]
}

proc box_text {box} {
  lassign $box layer x1 y1 x2 y2
  return "$layer ([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

# Name the first few of a list in parentheses
proc name_list {names} {
  if {[llength $names] == 0} {
    return ""
  }
  set shown [join [lrange $names 0 4] {, }]
  if {[llength $names] > 5} {
    append shown ", ..."
  }
  return " ($shown)"
}

# Ports
set ports_a [dict create]
foreach bterm [$block_a getBTerms] {
  dict set ports_a [$bterm getName] $bterm
}
set ports_b [dict create]
foreach bterm [$block_b getBTerms] {
  dict set ports_b [$bterm getName] $bterm
}
set missing {}
set extra {}
set changed {}
dict for {name bterm} $ports_a {
  if {![dict exists $ports_b $name]} {
    lappend missing $name
    continue
  }
  set other [dict get $ports_b $name]
  if {[$bterm getIoType] ne [$other getIoType] || [$bterm getSigType] ne [$other getSigType]} {
    lappend changed $name
  }
}
dict for {name bterm} $ports_b {
  if {![dict exists $ports_a $name]} {
    lappend extra $name
  }
}
check ports [expr {[llength $missing] + [llength $extra] + [llength $changed] == 0}] \
  "[dict size $ports_a] ports in A, [dict size $ports_b] in B, [llength $missing] missing[name_list $missing],\
  [llength $extra] added[name_list $extra], [llength $changed] with another direction or type[name_list $changed]"

# Outline
set die_a [$block_a getDieArea]
set die_b [$block_b getDieArea]
set core_a [$block_a getCoreArea]
set core_b [$block_b getCoreArea]
set row [lindex [$block_a getRows] 0]
if {$row eq ""} {
  fail_now "$database_a has no rows"
}
set row_height [[$row getSite] getHeight]
set strip [expr {[$die_a yMax] - [$die_b yMax]}]
set rows [expr {double($strip) / $row_height}]
say "outline: die A [um [$die_a dx]] x [um [$die_a dy]] um, die B [um [$die_b dx]] x [um [$die_b dy]] um,\
  strip [um $strip] um = [format %.3f $rows] rows of [um $row_height] um"
check outline [expr {[$die_a xMin] == [$die_b xMin] && [$die_a yMin] == [$die_b yMin] && [$die_a xMax] == [$die_b xMax]}] \
  "die keeps its west, south and east edges"
check outline [expr {$strip >= 0 && $strip % $row_height == 0}] "strip is a whole number of rows"
set strip_whole [expr {$strip >= 0 && $strip % $row_height == 0 ? $strip / $row_height : -1}]
check outline [expr {$strip_whole == 0 || $strip_whole == $strip_rows}] \
  "strip of [format %g $rows] rows is the specification's $strip_rows rows, or none"
if {$strip == 0} {
  say "outline: B has A's outline, so this compares A with itself or with a copy"
}
check outline [expr {[$core_a xMin] == [$core_b xMin] && [$core_a yMin] == [$core_b yMin] \
  && [$core_a xMax] == [$core_b xMax] && [$core_a yMax] - $strip == [$core_b yMax]}] \
  "core B is core A less the strip ([um [$core_b xMin]] [um [$core_b yMin]] [um [$core_b xMax]] [um [$core_b yMax]] um)"

# Sort the signal ports by the edge of A that their pins touch
set edges [dict create west {} south {} east {} north {}]
set off_edge {}
set supply {}
dict for {name bterm} $ports_a {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supply $name
    continue
  }
  set sides {}
  foreach box [port_boxes $bterm] {
    lassign $box layer x1 y1 x2 y2
    if {$x1 <= [$die_a xMin]} { lappend sides west }
    if {$y1 <= [$die_a yMin]} { lappend sides south }
    if {$x2 >= [$die_a xMax]} { lappend sides east }
    if {$y2 >= [$die_a yMax]} { lappend sides north }
  }
  set sides [lsort -unique $sides]
  if {[llength $sides] != 1} {
    lappend off_edge $name
    continue
  }
  dict lappend edges [lindex $sides 0] $name
}
check ports [expr {[llength $off_edge] == 0}] \
  "every signal port of A has its pins on exactly one edge, [llength $off_edge] not[name_list $off_edge]"

# West, south and east pins stay exactly where they are
foreach edge {west south east} {
  set names [dict get $edges $edge]
  set moved {}
  set outside {}
  foreach name $names {
    if {![dict exists $ports_b $name]} {
      continue
    }
    set boxes_b [port_boxes [dict get $ports_b $name]]
    if {[port_boxes [dict get $ports_a $name]] ne $boxes_b} {
      lappend moved "$name: [join [lmap box $boxes_b {box_text $box}] {, }]"
    }
    foreach box $boxes_b {
      if {[lindex $box 4] > [$die_b yMax]} {
        lappend outside $name
      }
    }
  }
  check $edge [expr {[llength $names] > 0 && [llength $moved] == 0 && [llength $outside] == 0}] \
    "[llength $names] pins, [llength $moved] changed in layer, position, size or status[name_list $moved],\
    [llength [lsort -unique $outside]] above the die of B"
}

# North pins move down by the strip and keep their order, pitch and layer
set names [dict get $edges north]
set moved {}
set off_north {}
foreach name $names {
  if {![dict exists $ports_b $name]} {
    continue
  }
  set boxes_b [port_boxes [dict get $ports_b $name]]
  if {[port_boxes [dict get $ports_a $name] $strip] ne $boxes_b} {
    lappend moved "$name: [join [lmap box $boxes_b {box_text $box}] {, }]"
  }
  foreach box $boxes_b {
    if {[lindex $box 4] != [$die_b yMax]} {
      lappend off_north $name
    }
  }
}
check north [expr {[llength $names] > 0 && [llength $moved] == 0}] \
  "[llength $names] pins, [llength $moved] not A's pin moved down by exactly [um $strip] um[name_list $moved]"
check north [expr {[llength $off_north] == 0}] \
  "[llength [lsort -unique $off_north]] pins off the north edge of B[name_list [lsort -unique $off_north]]"

# Compare the order along the edge, the gaps between pins and the layers
proc along_edge {ports names} {
  set placed {}
  foreach name $names {
    if {[dict exists $ports $name]} {
      lassign [lindex [port_boxes [dict get $ports $name]] 0] layer x1 y1 x2 y2
      lappend placed [list $name [expr {$x1 + $x2}] $layer]
    }
  }
  return [lsort -integer -index 1 $placed]
}
set order_a [along_edge $ports_a $names]
set order_b [along_edge $ports_b $names]
set gaps_a {}
set gaps_b {}
for {set index 1} {$index < [llength $order_a]} {incr index} {
  lappend gaps_a [expr {([lindex $order_a $index 1] - [lindex $order_a $index-1 1]) / 2}]
}
for {set index 1} {$index < [llength $order_b]} {incr index} {
  lappend gaps_b [expr {([lindex $order_b $index 1] - [lindex $order_b $index-1 1]) / 2}]
}
set pitches [lsort -unique -integer $gaps_a]
check north [expr {[lmap entry $order_a {lindex $entry 0}] eq [lmap entry $order_b {lindex $entry 0}]}] \
  "order from [lindex $order_a 0 0] to [lindex $order_a end 0] kept"
check north [expr {$gaps_a eq $gaps_b}] "pitch [join [lmap pitch $pitches {um $pitch}] {, }] um kept"
check north [expr {[lmap entry $order_a {lindex $entry 2}] eq [lmap entry $order_b {lindex $entry 2}]}] \
  "layers [lsort -unique [lmap entry $order_a {lindex $entry 2}]] kept"

# Supply pins keep their straps, cut by the strip at the top
set changed {}
foreach name $supply {
  if {![dict exists $ports_b $name]} {
    continue
  }
  set expected {}
  foreach box [port_boxes [dict get $ports_a $name]] {
    lassign $box layer x1 y1 x2 y2 status
    lappend expected [list $layer $x1 $y1 $x2 [expr {$y2 - $strip}] $status]
  }
  if {[lsort $expected] ne [port_boxes [dict get $ports_b $name]]} {
    lappend changed $name
  }
}
check supply [expr {[llength $changed] == 0}] \
  "[llength $supply] supply ports[name_list $supply], [llength $changed] whose straps are not A's cut by the strip"

# Describe the blockages and obstructions that belong to the block
proc blockage_list {block} {
  set found {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL"} {
      continue
    }
    set box [$blockage getBBox]
    lappend found [list placement [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] \
      [$blockage getMaxDensity]]
  }
  foreach obstruction [$block getObstructions] {
    if {[$obstruction getInstance] ne "NULL"} {
      continue
    }
    set box [$obstruction getBBox]
    lappend found [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$obstruction isSlotObstruction] [$obstruction isFillObstruction]]
  }
  return [lsort $found]
}

# Keep-out at the south-west corner
set corner [expr {round($keep_out * $dbu)}]
set keep_out_a {}
set keep_out_b {}
set other_a {}
set other_b {}
foreach {list_name other_name block} [list keep_out_a other_a $block_a keep_out_b other_b $block_b] {
  foreach entry [blockage_list $block] {
    lassign $entry layer x1 y1 x2 y2
    if {$x1 < [$die_a xMin] + $corner && $y1 < [$die_a yMin] + $corner} {
      lappend $list_name $entry
    } else {
      lappend $other_name $entry
    }
  }
}
set square [list [$die_a xMin] [$die_a yMin] [expr {[$die_a xMin] + $corner}] [expr {[$die_a yMin] + $corner}]]
set placement_square 0
set layers {}
foreach entry $keep_out_a {
  if {[lindex $entry 0] ne "placement"} {
    lappend layers [lindex $entry 0]
  } elseif {[lrange $entry 1 4] eq $square} {
    set placement_square 1
  }
}
check keep-out $placement_square "A blocks cells over the $keep_out x $keep_out um square, wires on [join $layers {, }]"
check keep-out [expr {[llength $keep_out_a] > 0 && $keep_out_a eq $keep_out_b}] \
  "[llength $keep_out_b] blockages of B at the south-west corner are A's [llength $keep_out_a]"
check blockages [expr {$other_a eq $other_b}] \
  "[llength $other_a] other blockages in A, [llength $other_b] in B, the same in both"

if {$failures} {
  say "FAIL, $failures checks failed"
  exit 1
}
say "PASS"
