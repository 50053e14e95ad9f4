`verilator_config
// the PDK's SRAM models are read as they are
lint_off -file "*/sg13g2_sram/verilog/*"
