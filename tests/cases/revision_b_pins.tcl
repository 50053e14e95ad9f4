# Revision B layouts for the pin comparison

set source $::env(SOURCE_DB)
set output $::env(OUTPUT_DIR)
set strip_rows [expr {[info exists ::env(STRIP_ROWS)] ? $::env(STRIP_ROWS) : 20}]
file mkdir $output

puts "revision_b_pins: reading $source"
read_db $source
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {$strip_rows * $row_height}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [$die yMax]
set new_top [expr {[$core yMax] - $strip}]

# Redraw the boxes of a port, shifting them down and cutting them at the top
proc redraw {bterm shift cut} {
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] \
        [expr {[$box yMax] - $shift - $cut}]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# Move the north pins down and cut the supply straps
set north 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    redraw $bterm 0 $strip
    continue
  }
  set on_north 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= $die_top} {
        set on_north 1
      }
    }
  }
  if {$on_north} {
    redraw $bterm $strip 0
    incr north
  }
}
puts "revision_b_pins: $north north pins moved down by [expr {$strip / 1000.0}] um"

# Cut the strip off the die, core and rows
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $new_top} {
    odb::dbRow_destroy $row
  }
}
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {$die_top - $strip}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $new_top]
puts "revision_b_pins: die top from [expr {$die_top / 1000.0}] to [expr {($die_top - $strip) / 1000.0}] um"
write_db $output/revision_b.odb
puts "revision_b_pins: wrote $output/revision_b.odb"

# Move one west pin up by one track
set bterm [$block findBTerm carrier_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set moved [list [$box xMin] [expr {[$box yMin] + 420}] [$box xMax] [expr {[$box yMax] + 420}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$moved
$bpin setPlacementStatus FIRM
write_db $output/revision_b_moved_pin.odb
puts "revision_b_pins: wrote $output/revision_b_moved_pin.odb with carrier_valid 0.42 um higher"
