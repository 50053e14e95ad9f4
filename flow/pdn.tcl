# Palette-EP power grid

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 3_scan

# Join the cell and SRAM supply pins to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, whose TopMetal1 straps are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
# Center the Metal5 straps between rails, or the rail via stacks under them collide and pdngen stalls.
add_pdn_stripe -grid core -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch \
  -spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}] -offset [expr {3.78 / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -spacing $top_strap_spacing \
  -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Cross the SRAM supply pins on Metal4 with Metal5 straps
define_pdn_grid -name sram -macro -cells $macros -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect

save_stage 4_grid
