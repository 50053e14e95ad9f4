# Palette-EP ECO measurement

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
set name $::env(MEASURE_STAGE)
open_stage $name $corners
foreach corner $corners {
  read_spef -corner $corner $build_dir/${name}_$corner.spef
}

# Print the figures that the ECO rounds compare, the functional mode first. Reading the shift constraints over
# those of the functional mode sets every clock, case value, derate and port delay again.
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
  read_constraints $sdc
  puts "eco_measure: $mode setup_wns [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]"
  puts "eco_measure: $mode setup_tns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]"
  puts "eco_measure: $mode setup_endpoints [sta::endpoint_violation_count max]"
  puts "eco_measure: $mode hold_wns [format %.3f [expr {1e9 * [sta::worst_slack_cmd min]}]]"
  puts "eco_measure: $mode hold_endpoints [sta::endpoint_violation_count min]"

  # Count the electrical violators of each kind from the report
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set report [sta::redirect_string_end]
  puts -nonewline $report
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set kind ""
  foreach line [split $report \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      continue
    }
    if {[string match *(VIOLATED)* $line]} {
      if {$kind eq ""} {
        error "eco_measure: a violator before any heading: $line"
      }
      dict incr counts $kind
    }
  }
  dict for {kind count} $counts {
    puts "eco_measure: $mode $kind $count"
  }
  report_checks -path_delay max -group_path_count 3 -format end
}
