# Cells that the area account must refuse

set source $::env(SOURCE_DB)
set output $::env(OUTPUT_DIR)
file mkdir $output

puts "area_unknown_cell: reading $source"
read_db $source
set block [ord::get_db_block]
set db [ord::get_db]

# Add a cell that no rule names, and a tie cell under a hold buffer's name
set stray [odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] stray_cell_0]
$stray setLocation 400000 400000
$stray setPlacementStatus PLACED
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] hold999999]
$tie setLocation 410000 400000
$tie setPlacementStatus PLACED
write_db $output/area_unknown_cell.odb
puts "area_unknown_cell: wrote $output/area_unknown_cell.odb with stray_cell_0 and hold999999"
