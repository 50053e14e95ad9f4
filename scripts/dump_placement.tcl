# Placement dump for the layout picture

set database $::env(PICTURE_DB)
set output $::env(PICTURE_DUMP)
read_db $database
set block [ord::get_db_block]
set units [$block getDefUnits]
set file [open $output w]

# write the die, then every instance and pin with its box in microns
set die [$block getDieArea]
puts $file "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $file "$kind [$inst getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    puts $file "pin [$bterm getName] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
  }
}
close $file
puts "dump_placement: wrote $output"
