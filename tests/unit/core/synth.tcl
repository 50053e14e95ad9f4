# Cell count of the engine cluster
yosys -import

set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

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
read_slang --top pe_core {*}$rtl

# generic synthesis, then the same with the kit's cells
synth -top pe_core -flatten
tee -o build/unit_core/synth_generic.txt stat
dfflibmap -liberty $stdcell_lib
abc -liberty $stdcell_lib -D 8333
opt_clean
tee -o build/unit_core/synth_mapped.txt stat -liberty $stdcell_lib
