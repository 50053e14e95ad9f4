# Palette-EP revision B port buffers

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 5_1_global_place
set_dont_use $dont_use_cells

# Buffer the ports again, since the netlist came without buffers. The chains keep revision A's order.
with_scan_enables_free {
  buffer_ports
}
global_connect
save_stage 5_2_scan_chains
