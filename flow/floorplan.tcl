# Palette-EP floorplan

source $::env(PROJECT_DIR)/flow/common.tcl

# Read the netlist
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram_views/lef/$macro.lef
}
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Split tie fanout, then drop the synthesis buffers
set stdcell_library [get_name [get_property [get_lib_cells sg13g2_tielo] library]]
repair_tie_fanout $stdcell_library/sg13g2_tielo/L_LO
repair_tie_fanout $stdcell_library/sg13g2_tiehi/L_HI
remove_buffers

# Check that every flop has a scan twin
set flops {}
foreach register [all_registers -cells -edge_triggered] {
  if {![[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
    lappend flops $register
  }
}
# Revision B starts from revision A's netlist, whose flops are scan flops already, some of them resized
foreach flop $flops {
  set master [[sta::sta_to_db_inst $flop] getMaster]
  if {($revision eq "A" && [$master getName] ne $flop_cell) || ($revision eq "B" && [$master findMTerm SCD] eq "NULL")} {
    error "floorplan: [get_full_name $flop] is a [$master getName], which does not fit revision $revision"
  }
}
puts "floorplan: [llength $flops] flops, all [expr {$revision eq "A" ? $flop_cell : "scan flops"}]"

# Measure the cell area as it will stand after scan insertion. Revision B's netlist keeps revision A's spare flops,
# which the utilization rule leaves out.
set scan_master [$db findMaster $scan_flop_cell]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[$master getName] eq $flop_cell} {
    set master $scan_master
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# Compare the frozen outline with the size that the utilization rule gives
set site_width 0.48
set row_height 3.78
set keep_out_in_core [expr {($keep_out - $core_margin_x) * ($keep_out - $core_margin_y)}]
set core_area [expr {$macro_area + $keep_out_in_core + $cell_area / $utilization}]
set rule_width [expr {ceil(sqrt($core_area * $core_aspect) / $site_width) * $site_width}]
set rule_height [expr {ceil($rule_width / $core_aspect / $row_height) * $row_height}]
puts [format "floorplan: the rule gives %.2f x %.2f um, the frozen outline is %.2f x %.2f um" \
  $rule_width $rule_height $core_width $core_height]
set free_area [expr {$core_width * $core_height - $macro_area - $keep_out_in_core}]
puts [format "floorplan: revision A core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
  [expr {100.0 * $cell_area / $free_area}]]
if {$cell_area / $free_area > $utilization_limit} {
  error "floorplan: the cells fill more than [expr {100 * $utilization_limit}]% of the frozen outline"
}

# Check the ceded revision B strip against the fewest whole rows that reach the utilization rule
set rule_rows [expr {int(ceil(($free_area - $cell_area / $revision_b_utilization) / $core_width / $row_height))}]
if {$revision_b_strip_rows < $rule_rows} {
  error "floorplan: the ceded strip of $revision_b_strip_rows rows is below the $rule_rows rows of the utilization rule"
}
set strip [expr {$revision_b_strip_rows * $row_height}]
puts [format "floorplan: revision B strip %d rows, %.2f um, the rule needs %d" $revision_b_strip_rows $strip $rule_rows]

# Cut the strip off the north edge in revision B
set core_height_a $core_height
if {$revision eq "B"} {
  set core_height [expr {$core_height - $strip}]
  set free_area [expr {$core_width * $core_height - $macro_area - $keep_out_in_core}]
  puts [format "floorplan: revision B core %.2f x %.2f um, utilization %.1f%%" $core_width $core_height \
    [expr {100.0 * $cell_area / $free_area}]]
}
set core_lx $core_margin_x
set core_ly $core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_width [expr {$core_ux + $core_margin_x}]
set die_height [expr {$core_uy + $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]

# Put the routing tracks on the cells' grid, which the platform's Metal2 and Metal3 tracks miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch $site_width -y_offset 0.0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Collect the macros by role
proc macro_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}
set history [lmap bank {0 1} {macro_named *u_history_bank$bank?u_macro}]
set map [lmap bank {0 1} {macro_named *u_map_bank$bank?u_macro}]
set corner [lmap bank {0 1 2 3} {macro_named *u_corner_bank$bank?u_macro}]
set transform [lmap bank {0 1} {macro_named *u_transform_bank$bank?u_macro}]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 10} {
  error "floorplan: the netlist has $macro_count macros, not 10"
}
proc macro_width {inst} { return [expr {[[$inst getMaster] getWidth] / 1000.0}] }
proc macro_height {inst} { return [expr {[[$inst getMaster] getHeight] / 1000.0}] }
set history_width [macro_width [lindex $history 0]]
set history_height [macro_height [lindex $history 0]]
set map_width [macro_width [lindex $map 0]]
set map_height [macro_height [lindex $map 0]]
set corner_width [macro_width [lindex $corner 0]]
set corner_height [macro_height [lindex $corner 0]]
set transform_width [macro_width [lindex $transform 0]]
set transform_height [macro_height [lindex $transform 0]]

# Check the widest macro row and the channel
set channel_minimum [expr {$channel_nets * 0.42 / (2 * $channel_track_use)}]
set channel [expr {$core_width - 4 * $corner_width - 2 * $macro_halo}]
puts [format "floorplan: lower macro row %.2f um wide, channel %.2f um, at least %.2f um needed" \
  [expr {4 * $corner_width + 2 * $macro_halo + $channel_minimum}] $channel $channel_minimum]
if {$channel < $channel_minimum} {
  error "floorplan: the lower macro row leaves a channel of $channel um, under $channel_minimum um"
}
if {$core_width - 2 * $map_width - 2 * $macro_halo < $channel} {
  error "floorplan: the upper macro row is narrower than the lower one"
}
if {$keep_out - $core_margin_x + 2 * $transform_width + $macro_halo > $core_width} {
  error "floorplan: the keep-out and transform banks are wider than the core"
}

# Measure the share of band A in the synthesized cell area
set band_a_area 0.0
set module_area 0.0
set listing [open $build_dir/reports/synth_modules.txt]
foreach {module area} [read $listing] {
  set module_area [expr {$module_area + $area}]
  if {$module in $band_a_modules} {
    set band_a_area [expr {$band_a_area + $area}]
  }
}
close $listing
set band_a_share [expr {$band_a_area / $module_area}]
puts [format "floorplan: band A modules hold %.1f%% of the cell area" [expr {100 * $band_a_share}]]

# Divide the height between the bands by their share of the cell area, so that both are equally dense, and
# stack the macro rows from the north edge: history, band A, map, a spare row, corner, band B, transform. The
# spare row keeps the NWells of the map and corner banks apart, which would otherwise break NW.b1.
proc macro_rows_of {core_height share} {
  global history_height map_height corner_height transform_height row_height macro_halo core_ly
  set band_total [expr {$core_height - $history_height - $map_height - $corner_height - $transform_height - $row_height}]
  set band_a [expr {2 * $macro_halo + $share * ($band_total - 4 * $macro_halo)}]
  set band_b [expr {$band_total - $band_a}]
  set history_y [expr {$core_ly + $core_height - $history_height}]
  set map_y [expr {$core_ly + floor(($history_y - $band_a - $map_height - $core_ly) / $row_height) * $row_height}]
  set corner_y [expr {$map_y - $row_height - $corner_height}]
  return [list $band_a $band_b $history_y $map_y $corner_y]
}
lassign [macro_rows_of $core_height $band_a_share] band_a band_b history_y map_y corner_y
puts [format "floorplan: band A %.2f um, band B %.2f um" $band_a $band_b]
if {$band_a < 4 * $macro_halo || $band_b < 4 * $macro_halo} {
  error "floorplan: a band is too shallow for its halos and the west pins"
}

# Place the macros with their pins facing the bands
set transform_y $core_ly
place_macro -macro_name [[lindex $history 0] getName] -location [list $core_lx $history_y] -orientation R0 -exact
place_macro -macro_name [[lindex $history 1] getName] -location [list [expr {$core_ux - $history_width}] $history_y] \
  -orientation R0 -exact
place_macro -macro_name [[lindex $map 0] getName] -location [list $core_lx $map_y] -orientation MX -exact
place_macro -macro_name [[lindex $map 1] getName] -location [list [expr {$core_ux - $map_width}] $map_y] \
  -orientation MX -exact
set corner_x [list $core_lx [expr {$core_lx + $corner_width}] \
  [expr {$core_ux - 2 * $corner_width}] [expr {$core_ux - $corner_width}]]
foreach inst $corner x $corner_x {
  place_macro -macro_name [$inst getName] -location [list $x $corner_y] -orientation R0 -exact
}
place_macro -macro_name [[lindex $transform 0] getName] -location [list $keep_out $transform_y] -orientation MX -exact
place_macro -macro_name [[lindex $transform 1] getName] -location [list [expr {$keep_out + $transform_width}] $transform_y] \
  -orientation MX -exact

# Block the keep-out for cells and wires
odb::dbBlockage_create $block 0 0 [um $keep_out] [um $keep_out]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer 0 0 [um $keep_out] [um $keep_out]
  }
}

# Cut the rows under the macros and their halos, and under the keep-out.
# The row just above the keep-out goes too, because the TopMetal1 straps stop short of it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [um [expr {$keep_out + $row_height}]] || [$box xMin] >= [um $keep_out]} {
    continue
  }
  if {[$box xMax] > [um $keep_out]} {
    set sites [expr {([$box xMax] - [um $keep_out]) / [um $site_width]}]
    set first_x [expr {[$box xMax] - $sites * [um $site_width]}]
    odb::dbRow_create $block [$row getName]_east [$row getSite] $first_x [$box yMin] [$row getOrient] \
      HORIZONTAL $sites [um $site_width]
  }
  odb::dbRow_destroy $row
}

# Place the pins of one edge in order, evenly spread on the routing tracks of a span
proc place_edge_pins {edge ports low high} {
  global pin_layer_horizontal pin_layer_vertical pin_length pin_pitch_max die_width die_height
  global site_width track_pitch_y
  if {$edge in {west east}} {
    set layer $pin_layer_horizontal
    set track $track_pitch_y
  } else {
    set layer $pin_layer_vertical
    set track $site_width
  }
  set count [llength $ports]
  set pitch [expr {floor(min($pin_pitch_max, ($high - $low) / $count) / $track) * $track}]
  if {$pitch < 2 * $track} {
    error "floorplan: $count pins do not fit on the $edge edge between $low and $high um"
  }
  set position [expr {round((($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0) / $track) * $track}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
  foreach port $ports {
    switch $edge {
      west { set location [list [expr {$pin_length / 2}] $position] }
      east { set location [list [expr {$die_width - $pin_length / 2}] $position] }
      south { set location [list $position [expr {$pin_length / 2}]] }
      north { set location [list $position [expr {$die_height - $pin_length / 2}]] }
    }
    if {$edge in {west east}} {
      set size [list $pin_length $width]
    } else {
      set size [list $width $pin_length]
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  puts [format "floorplan: %d pins on the %s edge at a pitch of %.2f um" $count $edge $pitch]
}
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  }
  return $names
}

# Place the west, south and east pins where revision A has them, so that both revisions share them
lassign [macro_rows_of $core_height_a $band_a_share] unused unused a_history_y a_map_y a_corner_y
if {$revision eq "A" && $band_a - $strip < 4 * $macro_halo} {
  error "floorplan: band A is too shallow for the west pins below the revision B strip"
}

# Carrier input and sample clock west, at band A height below the revision B strip
set band_a_low [expr {$a_map_y + $map_height + $macro_halo}]
set band_a_high [expr {$a_history_y - $strip - $macro_halo}]
place_edge_pins west [port_names {carrier_q[*] carrier_i[*] carrier_ref carrier_index[*] carrier_symbol_start \
  carrier_valid sample_rst_n sample_clk}] $band_a_low $band_a_high

# AHB-Lite, interrupt and fabric reset south, east of the transform banks
set south_low [expr {$keep_out + 2 * $transform_width + $macro_halo}]
place_edge_pins south [port_names {fabric_rst_n ahb_hsel ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_haddr[*] \
  ahb_hwdata[*] ahb_hready ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}] $south_low $core_ux

# Echo stream north, in the gap between the history banks
set north_low [expr {$core_lx + $history_width + $macro_halo}]
set north_high [expr {$core_ux - $history_width - $macro_halo}]
place_edge_pins north [port_names {echo_valid echo_ready echo_last echo_data[*]}] $north_low $north_high

# Fabric clock and scan east, at band B height
set band_b_low [expr {$transform_y + $transform_height + $macro_halo}]
set band_b_high [expr {$a_corner_y - $macro_halo}]
place_edge_pins east [port_names {fabric_clk scan_en scan_mode scan_in[*] scan_out[*]}] $band_b_low $band_b_high

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no edge"
  }
}

save_stage 2_floorplan
