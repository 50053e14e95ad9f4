# Floorplan check against planted faults

source $::env(PROJECT_DIR)/flow/common.tcl
set faulty_db $build_dir/faults/5_2_faulty.odb
file mkdir $build_dir/faults
read_db $build_dir/5_2_scan_chains.odb
set block [ord::get_db_block]

# Turn a map bank so that its pins face away from band A
foreach inst [$block getInsts] {
  if {[string match *u_map_bank0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
    puts "check_floorplan_faults: turned [$inst getName] to R0"
  }
}

# Move an echo pin onto the west edge
set bpin [lindex [[$block findBTerm echo_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm echo_valid]]
odb::dbBox_create $bpin $layer 0 [um 1000] [um 1] [um 1000.2]
$bpin setPlacementStatus "FIRM"
puts "check_floorplan_faults: moved echo_valid to the west edge"

# Leave one flop without ground
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $scan_flop_cell && ![string match spare_* [$inst getName]]} {
    [$inst findITerm VSS] disconnect
    puts "check_floorplan_faults: disconnected [$inst getName]/VSS"
    break
  }
}

# Cut chain 3 before its output gate
[[$block findInst scan_out_gate_3] findITerm A] disconnect
puts "check_floorplan_faults: cut chain 3 at scan_out_gate_3"

# Take a spare flop off its chain, joining the flop after it to the one before
set bypassed ""
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop_* [$inst getName]] && [[$inst findITerm SCD] getNet] ne "NULL"} {
    set bypassed $inst
    break
  }
}
if {$bypassed eq ""} {
  puts "check_floorplan_faults: FAIL, no spare flop on a chain to take off"
  exit 1
}
set chain_in [[$bypassed findITerm SCD] getNet]
set chain_out [[$bypassed findITerm Q] getNet]
if {$chain_out ne "NULL"} {
  foreach iterm [$chain_out getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $chain_in
    }
  }
}
[$bypassed findITerm SCD] disconnect
puts "check_floorplan_faults: took [$bypassed getName] off its chain"

# Put a cell into the keep-out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi"} {
    $inst setLocation [um 60] [um 60]
    puts "check_floorplan_faults: moved [$inst getName] into the keep-out"
    break
  }
}

write_db $faulty_db

# Run the check on the damaged copy and expect each fault to be named
set expected {
  {FAIL orientation: *u_map_bank0*}
  {FAIL pins: * on the west edge*}
  {FAIL pins: * on the north edge*}
  {FAIL supply: every supply pin*}
  {FAIL chain 3:*}
  {FAIL keep-out: no cell*}
  {FAIL chains: * 1 missing (spare_g*_flop_*)}
  {check_floorplan: FAIL*}
}
set status [catch {exec env CHECK_DB=$faulty_db openroad -exit -no_init \
  $::env(PROJECT_DIR)/scripts/check_floorplan.tcl 2>@1} output]
set log [open $build_dir/faults/check_floorplan.log w]
puts $log $output
close $log
set missed 0
foreach pattern $expected {
  set found [llength [lsearch -all -glob [split $output \n] "*$pattern"]]
  puts "check_floorplan_faults: [expr {$found ? "caught" : "MISSED"}] $pattern"
  if {!$found} {
    incr missed
  }
}
if {$status == 0 || $missed} {
  puts "check_floorplan_faults: FAIL, the check passed a damaged design or missed a fault"
  exit 1
}
puts "check_floorplan_faults: PASS, the check failed on every planted fault"
