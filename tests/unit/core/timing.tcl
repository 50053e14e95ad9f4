# Timing of the engine cluster before layout
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out [expr {[info exists ::env(CORE_BUILD)] ? $::env(CORE_BUILD) : "build/unit_core"}]
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog $out/pe_core_mapped.v
link_design pe_core

# fabric clock, ideal, with the setup uncertainty and derates of the sign-off
create_clock -name fabric_clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks fabric_clk]
set_timing_derate -late 1.05
set_timing_derate -early 0.95

# Every input comes from a register of a neighboring unit and every output
# goes to one, so 2 ns is allowed on each side for the wire.
set_input_delay 2.0 -clock fabric_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock fabric_clk [all_outputs]
set_load 0.01 [all_outputs]

# The macro read paths are closed by the early SRAM clocks of the clock tree,
# so they are reported apart from the register paths.
group_path -name sram_read -from [get_cells -hierarchical *u_macro]

# Load every net with 4 fF plus 5 fF per sink, about the 90th percentile of
# the wire capacitance by fanout in the placed design. Sizing, buffering and
# the long wires between macros are not modeled.
puts "timing: loading [llength [get_nets *]] nets with wire capacitance by fanout"
foreach net [get_nets *] {
  set sinks 0
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      incr sinks
    }
  }
  set_load [expr {0.004 + 0.005 * $sinks}] $net
}

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3

# list the worst register groups of the cluster
source [file dirname [info script]]/paths.tcl
set paths [find_timing_paths -path_group fabric_clk -path_delay max -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max 2.0]
puts "register groups below 2 ns of slack:"
report_register_groups $paths "" 2.0
set worst_path [lindex [find_timing_paths -path_group fabric_clk -path_delay max] 0]
puts [format "worst register slack %.3f" [get_property $worst_path slack]]
set sram_path [lindex [find_timing_paths -path_group sram_read -path_delay max] 0]
puts [format "worst sram read slack %.3f" [get_property $sram_path slack]]
report_tns
