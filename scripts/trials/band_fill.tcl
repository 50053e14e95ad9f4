# Fill of revision B's two bands (design review, finding 75): the rows wholly between the map banks and the
# history banks (north band) and between the transform banks and the corner banks (south band). Fill is the area
# of the standard cells other than filler cells whose centre lies in the band, over the area of the band's rows
# outside macros and placement blockages. A report, not a check: it judges nothing.
#   BAND_FILL_DB=<build folder>/6_final.odb openroad -exit -no_init scripts/trials/band_fill.tcl
if {![info exists ::env(BAND_FILL_DB)]} {
  error "band_fill: set BAND_FILL_DB"
}
read_db $::env(BAND_FILL_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {v} { return [expr {$v / $::dbu}] }
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] [$inst getBBox] }
}
proc edge {pattern side} {
  set values {}
  foreach {name box} $::macros {
    if {[string match $pattern $name]} { lappend values [$box $side] }
  }
  if {$values eq {}} { error "no macro matches $pattern" }
  return [expr {$side eq "yMax" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}
set bands [list north [edge *u_map_bank* yMax] [edge *u_history_bank* yMin] \
  south [edge *u_transform_bank* yMax] [edge *u_corner_bank* yMin]]
foreach {band y0 y1} $bands {
  set row_area 0.0
  foreach row [$block getRows] {
    set b [$row getBBox]
    if {[$b yMin] < $y0 || [$b yMax] > $y1} continue
    set x0 [$b xMin]; set x1 [$b xMax]
    set free [expr {double($x1 - $x0)}]
    foreach {name box} $macros {
      if {[$box yMax] <= [$b yMin] || [$box yMin] >= [$b yMax]} continue
      set lo [expr {max($x0, [$box xMin])}]; set hi [expr {min($x1, [$box xMax])}]
      if {$hi > $lo} { set free [expr {$free - ($hi - $lo)}] }
    }
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box yMax] <= [$b yMin] || [$box yMin] >= [$b yMax]} continue
      set lo [expr {max($x0, [$box xMin])}]; set hi [expr {min($x1, [$box xMax])}]
      if {$hi > $lo} { set free [expr {$free - ($hi - $lo)}] }
    }
    set row_area [expr {$row_area + $free * ([$b yMax] - [$b yMin])}]
  }
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} continue
    set b [$inst getBBox]
    set yc [expr {([$b yMin] + [$b yMax]) / 2}]
    if {$yc < $y0 || $yc > $y1} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
  }
  set dbu2 [expr {$dbu * $dbu}]
  puts [format "band_fill: %s band, y %.2f to %.2f um: %d cells, %.0f of %.0f um2, %.1f%%" $band [um $y0] [um $y1] \
    $cells [expr {$cell_area / $dbu2}] [expr {$row_area / $dbu2}] [expr {100.0 * $cell_area / $row_area}]]
}
