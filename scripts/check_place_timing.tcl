# Placement timing check

source $::env(PROJECT_DIR)/flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_3_detail_place.odb"}]
puts "check_place_timing: reading $database"
read_db $database
read_timing_views
read_constraints $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Hold the worst setup slack of each clock to its target
set missed 0
foreach {clock target} [list fabric_clk $fabric_setup_target sample_clk $sample_setup_target] {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "check_place_timing: FAIL $clock has no timed path"
    incr missed
    continue
  }
  set slack [get_property $path slack]
  set verdict [expr {$slack >= $target ? "pass" : "FAIL"}]
  puts [format "check_place_timing: %s %s worst setup slack %.3f ns, target %.2f ns, from %s to %s" \
    $verdict $clock $slack $target [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  if {$verdict eq "FAIL"} {
    incr missed
  }
}
if {$missed} {
  puts "check_place_timing: FAIL"
  exit 1
}
puts "check_place_timing: PASS"
