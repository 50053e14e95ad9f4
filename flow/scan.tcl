# Palette-EP scan flops

source $::env(PROJECT_DIR)/flow/common.tcl
open_stage 2_floorplan
set block [ord::get_db_block]

# Swap every flop for its scan twin, which must happen before the power grid exists
set_dft_config -max_chains [expr {$fabric_chains + 1}] -clock_mixing no_mix
scan_replace
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $flop_cell} {
    error "scan: [$inst getName] was not replaced"
  }
  if {$master eq $scan_flop_cell} {
    lappend scan_flops $inst
  }
}
puts "scan: [llength $scan_flops] flops replaced by $scan_flop_cell"

# Join the scan enable of every flop and clock gate to scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni [list $scan_flop_cell $clock_gate_cell]} {
    continue
  }
  set pin [$inst findITerm SCE]
  set net [$pin getNet]
  if {$net ne "NULL" && $net ne $scan_enable} {
    lappend tie_nets [$net getName]
    $pin disconnect
  }
  if {$net ne $scan_enable} {
    $pin connect $scan_enable
  }
}
puts "scan: [llength [$scan_enable getITerms]] pins on scan_en"

# Remove the tie cells that held clock-gate enables low, in the order of their net names: a list of odb
# handles sorts by memory address, which changes from run to run and then changes the order of the objects
# that later stages create
set removed 0
foreach net_name [lsort -unique $tie_nets] {
  set net [$block findNet $net_name]
  set drivers {}
  set loads [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend drivers [$pin getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach driver $drivers {
    odb::dbInst_destroy $driver
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: $removed tie cells removed"

save_stage 3_scan
