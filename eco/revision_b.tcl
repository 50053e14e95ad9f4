# Palette-EP revision B netlist

source $::env(PROJECT_DIR)/flow/common.tcl

# Read revision A's final database, the one that its sign-off judged
read_db $::env(REVISION_A_DB)
read_timing_views
read_constraints $func_sdc
set block [ord::get_db_block]

# Stop on a used spare, since a change is an ECO on each revision's own final database
set spare_cells {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_(.+)$} [$inst getName] -> group role]} {
    continue
  }
  if {[string match flop_* $role]} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [$net getName] ne "${group}_low_0"} {
      error "revision_b: [$inst getName] is in use"
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match tie* $role] && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      error "revision_b: [$inst getName] is in use"
    }
  }
  lappend spare_cells $inst
}

# Drop the spare gates, tie cells and tie nets ahead of the buffers. Revision B's spare stage places them again
# at its own places, while the spare flops stay on revision A's chains with D and RESET_B open.
foreach inst $spare_cells {
  $inst setDoNotTouch 0
}
set spare_nets 0
foreach net [$block getNets] {
  if {[regexp {^spare_g[0-9]+_(high|low_[01])$} [$net getName]]} {
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    incr spare_nets
  }
}
foreach inst $spare_cells {
  odb::dbInst_destroy $inst
}
puts "revision_b: [llength $spare_cells] spare gates and tie cells and $spare_nets tie nets removed"

# Drop the fill and the antenna diodes, which the new routing places again
remove_fillers
set diodes 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr diodes
  }
}
puts "revision_b: $diodes antenna diodes removed"

# Drop the spare pairs' clock gates, each pair going back onto its gate's clock input, since revision B's tree
# stage builds every spare leaf and its gate again. A gate of a used pair has already stopped the script above.
set spare_gates 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_gate_spare_g[0-9]+$} [$inst getName]]
      || ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  if {$input eq "NULL"} {
    error "revision_b: [$inst getName] has no clock input"
  }
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
  incr spare_gates
}
puts "revision_b: $spare_gates spare clock gates removed"

# Drop every buffer: the clock trees, the repair, hold, channel and port buffers. The logic, the scan flops and
# the chains in their order stay as revision A has them.
set before [llength [$block getInsts]]
remove_buffers
puts "revision_b: [expr {$before - [llength [$block getInsts]]}] buffers removed, [llength [$block getInsts]] cells left"

# Merge the copies of each clock gate that revision A's tree stage made back into the gate that synthesis wrote,
# so that revision B's tree stage makes its own for its own regions. Each copy names its gate in its copy_of
# property (flow/clock_tree_procs.tcl); a copy without one, or whose gate is missing or differs, stops here.
set merged 0
set gates 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set property [odb::dbStringProperty_find $inst copy_of]
  if {$property eq "NULL"} {
    if {[string match clock_gate_* [$inst getName]]} {
      error "revision_b: [$inst getName] looks like a gate copy but names no gate"
    }
    incr gates
    continue
  }
  set original [$block findInst [$property getValue]]
  if {$original eq "NULL" || [[$original getMaster] getName] ne [[$inst getMaster] getName]} {
    error "revision_b: [$inst getName] is a copy of [$property getValue], which is not a gate of its kind"
  }
  foreach pin {GATE SCE} {
    if {[[$inst findITerm $pin] getNet] ne [[$original findITerm $pin] getNet]} {
      error "revision_b: [$inst getName] and its gate [$original getName] differ at $pin"
    }
  }
  set target [[$original findITerm GCLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $target
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr merged
}
puts "revision_b: $merged clock gate copies merged into $gates clock gates"

# Rename the nets that revision A's flow named, so that the same steps in revision B can name theirs again
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^(channel|route_channel|clock_sink|clock_slew_[0-9]+|sram_output|sram_clock|fanout_split|port_driver)_} $name]} {
    $net rename revision_a_$name
    incr renamed
  }
}
puts "revision_b: $renamed nets of revision A's flow renamed"

# Write the netlist that the revision B floorplan reads
write_verilog $build_dir/1_synth.v

# Write each cell's place in revision A, with the bounds of A's macro rows and core, from which revision B's
# global placement starts. Placed from scratch, revision B's first 1.1.1 build scattered 83 of the pilot FIFO's
# 400 storage registers over the die, and its placement wire length came out 35% over run 26's.
lassign [macro_rows] rows_low rows_high
set core [$block getCoreArea]
set locations [open $build_dir/1_synth.locations w]
puts $locations [list $rows_low $rows_high [$core yMin] [$core yMax]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    puts $locations [list [$inst getName] {*}[$inst getLocation]]
  }
}
close $locations
puts "revision_b: revision A's cell places written"
