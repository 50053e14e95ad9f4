# Palette-EP ECO measurement

source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/eco_skew.tcl
set ::clock_tree_built 1
set name $::env(MEASURE_STAGE)
open_stage $name $corners
foreach corner $corners {
  read_spef -corner $corner $build_dir/${name}_$corner.spef
}

# Count the antenna diodes on a net
proc antenna_diodes {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[is_antenna_diode [$iterm getInst]]} {
      incr count
    }
  }
  return $count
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

  # Count the electrical violators of each kind from the report. The timer counts an antenna diode on a net as a
  # fanout load and sign-off does not, so a fanout violator counts only if its loads without the diodes exceed
  # the limit.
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
      if {$kind eq "fanout"} {
        if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s} $line -> pin_name limit fanout]} {
          error "eco_measure: unparsed fanout line: $line"
        }
        set diodes [antenna_diodes [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]]
        if {$fanout - $diodes <= $limit} {
          puts "eco_measure: $pin_name drives $fanout loads, $diodes of them antenna diodes, within the limit of $limit"
          continue
        }
      }
      dict incr counts $kind
    }
  }
  dict for {kind count} $counts {
    puts "eco_measure: $mode $kind $count"
  }
  lassign [register_skew $eco_skew_clock] earliest latest
  puts [format "eco_measure: %s %s register skew %.3f ns, insertion %.3f to %.3f ns" $mode $eco_skew_clock \
    [expr {$latest - $earliest}] $earliest $latest]
  puts "eco_measure: $mode skew [format %.3f [expr {$latest - $earliest}]]"
  report_checks -path_delay max -group_path_count 3 -format end
}

# Antenna violators, which the sign-off's antenna check would fail
puts "eco_measure: route antennas [antenna_nets]"
