# Palette-EP stage setup

set build_dir $::env(BUILD_DIR)
source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/settings_route.tcl

package require json
set design_file [open $::env(PROJECT_DIR)/design.json]
set design_data [json::json2dict [read $design_file]]
set macros [dict get $design_data macros]
close $design_file

proc read_timing_views {{corners slow}} {
  global platform_dir sram_views macros corner_views
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    lassign [dict get $corner_views $corner] cell_view sram_view
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$option $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
    foreach macro $macros {
      read_liberty {*}$option $sram_views/lib/${macro}_$sram_view.lib
    }
  }
}

proc read_constraints {sdc} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  if {[regexp {not found|no valid objects} $messages]} {
    error "flow: $sdc names an object that does not exist"
  }

  # Time the reset pins too, which OpenSTA leaves out by default and sign-off checks
  sta::set_recovery_removal_checks_enabled 1
}

proc open_stage {name {corners slow} {sdc ""}} {
  global build_dir func_sdc platform_dir signal_layers
  puts "flow: opening $name"
  read_db $build_dir/$name.odb
  read_timing_views $corners
  read_constraints [expr {$sdc eq "" ? $func_sdc : $sdc}]
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers
}

proc save_stage {name} {
  global build_dir
  puts "flow: writing $name"
  write_db $build_dir/$name.odb
}

proc um {value} {
  return [ord::microns_to_dbu $value]
}
