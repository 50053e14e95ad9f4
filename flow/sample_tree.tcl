# Palette-EP sample_clk tree (specification, Clock tree plan, release 1.1.1), sourced by flow/fabric_tree.tcl,
# whose build_regional, add_cell and tree cells it uses.
#
# The sample domain fills the west end of band A. Each of its 8 clock gates owns 50 FIFO registers spread over
# the whole domain, and 70 registers are ungated. The root buffer stands at the centre of the gated registers
# with the 8 gates around it, each gate drives one sg13g2_buf_8 beside it, and each gate's registers get a
# regional tree (sg13g2_buf_4 leaves over clusters of at most 8). The ungated registers hang on the port net
# through one sg13g2_buf_8 and their own regional tree, behind a chain of sg13g2_buf_4 that makes up for the
# root and gate stages that they do not pass. The stock tree builder put a level of two buffers between the
# root and the gates, a stage of delay for 400 of the 470 registers (run 25).

set sample_walk [walk_clock sample_clk]
set sample_gates [dict get $sample_walk gates]
set sample_registers [dict get $sample_walk registers]
foreach gate $sample_gates {
  if {[dict get [dict get $sample_walk parent] [$gate getName]] ne ""} {
    error "clock_tree: sample_clk gate [$gate getName] lies below another gate, which this tree does not plan for"
  }
}
if {[llength $sample_gates] > $clock_cluster_size} {
  error "clock_tree: sample_clk has [llength $sample_gates] clock gates, more than the root can drive"
}

# Take every sink off the present clock nets and remove the buffers on them
foreach gate $sample_gates {
  foreach iterm [dict get $sample_registers [$gate getName]] {
    $iterm disconnect
  }
  [$gate findITerm CLK] disconnect
}
foreach iterm [dict get $sample_registers ""] {
  $iterm disconnect
}
foreach buffer [dict get $sample_walk buffers] {
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
set sample_port_net [[$block findBTerm sample_clk] getNet]
foreach iterm [$sample_port_net getITerms] {
  $iterm disconnect
}

# The root at the centre of the gated registers, the gates in two rows around it, each with its buffer
set gated_pins {}
foreach gate $sample_gates {
  lappend gated_pins {*}[dict get $sample_registers [$gate getName]]
}
lassign [centroid $gated_pins] root_x root_y
set sample_root [add_cell $trunk_buffer clkbuf_0_sample_clk $sample_port_net $root_x $root_y]
set sample_branches {}
set index 0
foreach gate $sample_gates {
  set x [expr {$root_x + [um [expr {(($index % 4) - 1.5) * 14.0}]]}]
  set y [expr {$root_y + [um [expr {($index / 4 == 0 ? -1 : 1) * 3.78}]]}]
  $gate setLocation [expr {int($x)}] [expr {int($y)}]
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect $sample_root
  set stage [add_cell $branch_buffer clkbuf_sample_gate_$index [[$gate findITerm GCLK] getNet] \
    [expr {$x + [[$gate getMaster] getWidth]}] $y]
  set pins [dict get $sample_registers [$gate getName]]
  build_regional $stage $pins
  lappend sample_branches [list $stage $pins]
  incr index
}

# The ungated registers on the port net through a buffer at their centre
set free_pins [dict get $sample_registers ""]
if {[llength $free_pins]} {
  lassign [centroid $free_pins] x y
  set free [add_cell $branch_buffer clkbuf_sample_free $sample_port_net $x $y]
  lassign [spare_clusters $free_pins] plain_pins spare_pins
  build_regional $free $plain_pins [um $clock_cluster_diameter] $spare_pins
  set sample_free [list $free $free_pins]
}
set_propagated_clock [get_clocks sample_clk]
puts "clock_tree: sample_clk root [point_text $root_x $root_y], [llength $sample_gates] gates,\
  [llength $gated_pins] gated and [llength $free_pins] ungated registers"

# Delay the ungated branch by a chain of sg13g2_buf_4 ahead of its buffer, so that it meets the mean of the gated
# branches. A chain stage takes about 0.13 ns, so the chain lengths around the first measure are tried with each
# size of the branch buffer, and the pair that comes nearest is kept.
proc sample_means {} {
  global sample_branches sample_free
  estimate_parasitics -placement
  set gated [mean [lmap branch $sample_branches {mean [lmap iterm [lindex $branch 1] {late_arrival [pin_of $iterm]}]}]]
  set free [mean [lmap iterm [lindex $sample_free 1] {late_arrival [pin_of $iterm]}]]
  return [list $gated $free]
}

# Put a chain of the given length ahead of the ungated branch's buffer, in the row above it
set sample_trim_count 0
proc sample_trim {stages} {
  global sample_free sample_port_net sample_trim_count region_leaf_buffer
  set block [ord::get_db_block]
  set driver [[[lindex $sample_free 0] getFirstOutput] getInst]
  set input [[$driver findITerm A] getNet]
  while {$input ne $sample_port_net} {
    set chain [[$input getFirstOutput] getInst]
    set next [[$chain findITerm A] getNet]
    [$driver findITerm A] disconnect
    odb::dbInst_destroy $chain
    odb::dbNet_destroy $input
    [$driver findITerm A] connect $next
    set input $next
  }
  [$driver findITerm A] disconnect
  lassign [$driver getLocation] x y
  for {set stage 0} {$stage < $stages} {incr stage} {
    set input [add_cell $region_leaf_buffer delaybuf_sample_$sample_trim_count $input \
      [expr {$x + $stage * [um 2.4]}] [expr {$y + [um 3.78]}]]
    incr sample_trim_count
  }
  [$driver findITerm A] connect $input
}

set sample_free_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set stages 0
set size none
if {[llength $free_pins]} {
  set free_inst [[[lindex $sample_free 0] getFirstOutput] getInst]
  global_connect
  detailed_placement
  lassign [sample_means] gated free
  set first [expr {max(0, int(round(($gated - $free) / 0.13)))}]
  puts [format "clock_tree: sample_clk gated branches at %.3f ns, ungated at %.3f ns without delay" $gated $free]
  set best ""
  foreach stages [list [expr {$first - 1}] $first [expr {$first + 1}]] {
    if {$stages < 0} {
      continue
    }
    sample_trim $stages
    foreach size $sample_free_sizes {
      replace_cell [$free_inst getName] $size
      lassign [sample_means] gated free
      puts [format "clock_tree: sample_clk %d delay stages, %s: gated at %.3f ns, ungated at %.3f ns" $stages $size \
        $gated $free]
      if {$best eq "" || abs($free - $gated) < [lindex $best 2]} {
        set best [list $stages $size [expr {abs($free - $gated)}]]
      }
    }
  }
  lassign $best stages size
  sample_trim $stages
  replace_cell [$free_inst getName] $size
  global_connect
  detailed_placement
}
lassign [sample_means] gated free
puts [format "clock_tree: sample_clk delay stages %d, branch buffer %s, gated branches at %.3f ns, ungated at %.3f ns" \
  $stages $size $gated $free]
