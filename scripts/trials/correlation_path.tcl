# One path on the estimate and on the extraction

# Time the path from CORRELATION_FROM to CORRELATION_TO on a stage of a build folder, with the parasitics of the
# SPEF that CORRELATION_SPEF names: the estimate that make correlation writes, or the extraction
foreach name {BUILD_DIR PROJECT_DIR CORRELATION_SPEF CORRELATION_FROM CORRELATION_TO} {
  if {![info exists ::env($name)]} {
    error "correlation_path: set $name"
  }
}
source $::env(PROJECT_DIR)/flow/common.tcl
open_stage [expr {[info exists ::env(CORRELATION_STAGE)] ? $::env(CORRELATION_STAGE) : "6_5_fill"}] slow
set ::clock_tree_built 1
read_constraints $func_sdc
set_propagated_clock [all_clocks]
read_spef $::env(CORRELATION_SPEF)
report_checks -from $::env(CORRELATION_FROM) -to $::env(CORRELATION_TO) -path_delay max \
  -fields {slew cap input_pins fanout} -digits 3 -format full_clock_expanded
