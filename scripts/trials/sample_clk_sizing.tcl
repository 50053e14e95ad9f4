# Trial, not part of the flow: sample_clk's register insertion at the slow corner on a final layout and its
# extraction, before and after sizing groups of its tree buffers to sg13g2_buf_16 in this session only.
# CHECK_DB, CHECK_SPEF (slow corner) and SIZE_GROUPS (space-separated groups, each a comma-separated list of
# instance patterns, sized cumulatively in turn) are required. Used for runs/25_clock_trees.rst:
#   CHECK_DB=build/flow/palette_ep_revb/6_final.odb CHECK_SPEF=build/checks/clock/palette_ep_revb/slow.spef \
#   SIZE_GROUPS="clkbuf_0__3759* clkbuf_0_sample_clk,clkbuf_1_*_f_sample_clk" \
#   openroad -exit -no_init -threads 2 scripts/trials/sample_clk_sizing.tcl
set project [file normalize [file join [file dirname [info script]] ../..]]
foreach name {CHECK_DB CHECK_SPEF SIZE_GROUPS} {
  if {![info exists ::env($name)]} {
    puts "sample_clk_sizing: FAIL set $name"
    exit 1
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $lib_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [glob $lib_dir/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $project/constraints/palette_ep_func.sdc
read_spef $::env(CHECK_SPEF)
set_propagated_clock [all_clocks]

# Mean, min and max late rising arrival at sample_clk's register clock pins
proc insertion {} {
  set arrivals {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_name [get_property $pin clocks]] eq "sample_clk"} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  if {![llength $arrivals]} {
    puts "sample_clk_sizing: FAIL no sample_clk register"
    exit 1
  }
  set min [tcl::mathfunc::min {*}$arrivals]
  set max [tcl::mathfunc::max {*}$arrivals]
  return [format "%d registers, mean %.3f, min %.3f, max %.3f, skew %.3f ns" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $min $max [expr {$max - $min}]]
}
puts "sample_clk_sizing: as built: [insertion]"
foreach group $::env(SIZE_GROUPS) {
  set count 0
  foreach pattern [split $group ,] {
    foreach inst [get_cells $pattern] {
      replace_cell $inst sg13g2_buf_16
      incr count
    }
  }
  if {!$count} {
    puts "sample_clk_sizing: FAIL no cell matches $group"
    exit 1
  }
  puts "sample_clk_sizing: after sizing $count cells of $group: [insertion]"
}
