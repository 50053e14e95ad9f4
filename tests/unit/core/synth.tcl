# Cell count and netlist of the engine cluster
yosys -import

set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set out [expr {[info exists ::env(CORE_BUILD)] ? $::env(CORE_BUILD) : "build/unit_core"}]
file mkdir $out

# read the macros and the clock gate cell as black boxes
read_liberty -lib $stdcell_lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty -lib $lib_dir/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set rtl {
  rtl/pe_clock_gate.sv rtl/pe_sram_1p_512x32.sv rtl/pe_sram_1p_512x64.sv
  rtl/pe_sram_2p_512x32.sv rtl/pe_twiddle_rom.sv rtl/pe_butterfly.sv
  rtl/pe_power.sv rtl/pe_transform.sv rtl/pe_corner_turn.sv rtl/pe_map.sv
  rtl/pe_sequencer.sv rtl/pe_core.sv
}
read_slang --keep-hierarchy --top pe_core {*}$rtl

# synthesize as the flow does, with every module kept
set operator_maps [list -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top pe_core -run :fine {*}$operator_maps
synth -top pe_core -run fine:check {*}$operator_maps
chformal -remove
yosys rename -wire
opt -purge
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# map flops and logic with the area script at the fabric clock
set constraint_file $out/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
dfflibmap -liberty $stdcell_lib
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $stdcell_lib -constr $constraint_file -D 8333
opt_clean -purge

# count by module, then flat
tee -o $out/synth_modules.txt stat -liberty $stdcell_lib
flatten
opt_clean -purge
tee -o $out/synth_mapped.txt stat -liberty $stdcell_lib
write_verilog -noattr $out/pe_core_mapped.v
