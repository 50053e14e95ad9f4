# Palette-EP detailed route

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
open_stage 6_3_global_route $corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]

# Check that no guide crosses an SRAM below Metal5.
# The SRAMs' supply pins and obstructions cover all of Metal4 over them, so a net guided there can only short.
# Guides to the SRAM pins reach one 7.2 um tile into the outline, hence the 8 um margin.
set margin [um 8]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] - $margin}] [expr {[$box yMax] - $margin}]]
  }
}
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set crossing {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] >= $top_level} {
      continue
    }
    set box [$guide getBox]
    foreach macro_box $macro_boxes {
      lassign $macro_box x_low y_low x_high y_high
      if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
        lappend crossing [$net getName]
        break
      }
    }
    if {[lindex $crossing end] eq [$net getName]} {
      break
    }
  }
}
puts "detail_route: [llength $crossing] nets guided across an SRAM below Metal5"
if {[llength $crossing] > 0} {
  error "detail_route: global route takes [join [lrange $crossing 0 9] {, }] across an SRAM"
}

# Route
set route_options [list -output_drc $build_dir/reports/6_4_route_drc.rpt -droute_end_iter $route_end_iteration \
  -verbose 1]
detailed_route {*}$route_options

# Repair antennas and route the diodes, a few rounds at most
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  puts "detail_route: antenna repair round [expr {$round + 1}]"
  repair_antennas -ratio_margin $antenna_margin
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build_dir/reports/6_4_antennas.rpt
save_stage 6_4_detail_route
