# Cell count of the front-end cluster
yosys -import

set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set build build/unit_front

# read the history macro and the clock gate cell as black boxes
read_liberty -lib $stdcell_lib
read_liberty -lib $lib_dir/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

set rtl {
  rtl/pe_sync.sv rtl/pe_clock_gate.sv rtl/pe_sram_1p_512x64.sv rtl/pe_twiddle_rom.sv
  rtl/pe_ingest_sample.sv rtl/pe_pilot_fifo.sv rtl/pe_ingest_check.sv rtl/pe_taper.sv
  rtl/pe_history.sv rtl/pe_interpolator.sv rtl/pe_front.sv
}
read_slang --top pe_front {*}$rtl

# drop the assertions, which have no cells
chformal -remove

# generic synthesis per module, then flat with the kit's cells
synth -top pe_front
tee -o $build/synth_generic.txt stat
flatten
synth -top pe_front -booth
dfflibmap -liberty $stdcell_lib
abc -liberty $stdcell_lib -D 8333
opt_clean
autoname
tee -o $build/synth_mapped.txt stat -liberty $stdcell_lib
write_verilog -noattr $build/pe_front_mapped.v
