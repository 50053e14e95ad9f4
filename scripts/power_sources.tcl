# Feed points of the power grid

source $::env(PROJECT_DIR)/flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
puts "power_sources: reading $database"
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]

# Place the chip's TopMetal2 pairs, VDD then VSS, at the pitch the chip guarantees
set rows {}
for {set y [expr {$chip_strap_pitch / 2}]} {$y < [ord::dbu_to_microns [$die yMax]]} {set y [expr {$y + $chip_strap_pitch}]} {
  lappend rows $y
}

# List every crossing with a TopMetal1 strap of the same net
set lines {}
foreach {net_name offset} [list VDD 0.0 VSS $chip_pair_offset] {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      foreach row $rows {
        set y [expr {$row + $offset}]
        if {[um $y] > [$box yMin] && [um $y] < [$box yMax]} {
          lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
        }
      }
    }
  }
  puts "power_sources: $net_name has [llength $points] feed points"
  lappend lines "sources.$net_name = \[[join $points {, }]\]"
}
puts [join $lines \n]
