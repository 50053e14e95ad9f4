# Palette-EP revision B port buffers

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 5_1_global_place
set_dont_use $dont_use_cells

# Buffer the ports again, since the netlist came without buffers. The chains keep revision A's order. The scan
# enables are released from case analysis meanwhile, because the command skips constant nets and would leave the
# scan_out ports on their gates.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
set_case_analysis 0 [get_ports {scan_en scan_mode}]
global_connect
save_stage 5_2_scan_chains
