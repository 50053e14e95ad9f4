# Timing of the engine cluster before layout
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $lib_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_verilog build/unit_core/pe_core_mapped.v
link_design pe_core

# fabric clock, ideal, with the setup uncertainty of the specification
create_clock -name fabric_clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks fabric_clk]

# Every input comes from a register of a neighboring unit and every output
# goes to one, so 2 ns is allowed on each side for the wire.
set_input_delay 2.0 -clock fabric_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock fabric_clk [all_outputs]
set_load 0.01 [all_outputs]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -digits 3
report_worst_slack -max
report_wns
report_tns
