# Palette-EP fabric_clk tree

source $::env(PROJECT_DIR)/flow/clock_tree_procs.tcl

# Take the SRAM clock pins off their nets, so that the tree drives them by chains of its own
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter is_clock] {
    if {[llength [get_property $pin clocks]] == 0} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend sram_clocks $inst [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "clock_tree: [dict size $sram_clocks] SRAMs taken off the tree"

# Buffer the nets across the macro rows in the channel before the trees exist, so that the trees take in the clock
# buffers in the channel and the repairs below size the drivers of the long signal nets
buffer_channel_crossings channel 1
global_connect
detailed_placement
estimate_parasitics -placement
buffer_sram_outputs
detailed_placement
estimate_parasitics -placement

# Find the bands, the hub between the macro rows and the channel
lassign [macro_rows] rows_low rows_high channel_low channel_high
set south_top 0
set north_bottom [um 100000]
set lower_top 0
set upper_bottom [um 100000]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= $rows_low} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } elseif {[$box yMin] >= $rows_high} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } elseif {[$box yMin] == $rows_low} {
    set lower_top [expr {max($lower_top, [$box yMax])}]
  } elseif {[$box yMax] == $rows_high} {
    set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
  }
}
set band_y [dict create a [expr {($rows_high + $north_bottom) / 2}] b [expr {($south_top + $rows_low) / 2}]]
set hub_y [expr {($lower_top + $upper_bottom) / 2}]
set channel_x [expr {($channel_low + $channel_high) / 2}]
set core [$block getCoreArea]
set quarter [expr {([$core xMax] - [$core xMin]) / 4.0}]
puts "clock_tree: band A at y = [format %.1f [microns [dict get $band_y a]]], band B at y =\
  [format %.1f [microns [dict get $band_y b]]], hub [point_text $channel_x $hub_y]"

# Split the core into 4 regions per band
proc region_of {x y} {
  global hub_y core quarter
  set column [expr {min(3, max(0, int(($x - [$core xMin]) / $quarter)))}]
  return [expr {$y > $hub_y ? "a" : "b"}]$column
}

proc region_centre {region} {
  global band_y core quarter
  set column [string index $region 1]
  return [list [expr {int([$core xMin] + ($column + 0.5) * $quarter)}] [dict get $band_y [string index $region 0]]]
}

# Spread the cells that hang at a region centre over a few rows, so that the legalizer moves them little
set region_slots [dict create]
proc region_slot {region} {
  global region_slots
  set slot [lookup $region_slots $region 0]
  dict set region_slots $region [expr {$slot + 1}]
  lassign [region_centre $region] x y
  return [list [expr {$x + [um [expr {(($slot % 6) - 3) * 12.0}]]}] [expr {$y + [um [expr {(($slot / 6) % 8 - 4) * 3.78}]]}]]
}

# Collect the sinks of fabric_clk
set walk [walk_clock fabric_clk]
set gates [dict get $walk gates]
set gate_parent [dict get $walk parent]
set gate_registers [dict get $walk registers]
set register_count 0
dict for {gate pins} $gate_registers {
  incr register_count [llength $pins]
}
puts "clock_tree: fabric_clk reaches $register_count registers through [llength $gates] clock gates and\
  [llength [dict get $walk buffers]] buffers"

# Find the gate that owns each SRAM clock net, with the gates above it
set sram_gates [dict create]
dict for {inst pins} $sram_clocks {
  set gate [lookup [dict get $walk owner] [lindex $pins 0 1] ""]
  set chain {}
  while {$gate ne ""} {
    set chain [linsert $chain 0 $gate]
    set gate [dict get $gate_parent $gate]
  }
  dict set sram_gates $inst $chain
}

# Sort the gates by depth, and give each the regions of its registers and of the gates below it
proc gate_depth {gate} {
  global gate_parent
  set depth 0
  while {[dict get $gate_parent $gate] ne ""} {
    set gate [dict get $gate_parent $gate]
    incr depth
  }
  return $depth
}
set gate_names [lsort -command {apply {{a b} {expr {[gate_depth $a] - [gate_depth $b]}}}} \
  [lmap gate $gates {$gate getName}]]
set register_regions [dict create]
set gate_regions [dict create]
foreach gate [lreverse $gate_names] {
  foreach iterm [dict get $gate_registers $gate] {
    lassign [[$iterm getInst] getLocation] x y
    set region [region_of $x $y]
    dict lappend register_regions [list $gate $region] $iterm
    dict set gate_regions $gate $region 1
  }
  set parent [dict get $gate_parent $gate]
  if {$parent ne ""} {
    foreach region [dict keys [lookup $gate_regions $gate {}]] {
      dict set gate_regions $parent $region 1
    }
  }
}
foreach iterm [dict get $gate_registers ""] {
  set inst [$iterm getInst]
  # Keep the two flops of a spare group in one region, by the place of the first
  if {[regexp {^(spare_g[0-9]+)_flop_1$} [$inst getName] -> group]} {
    set inst [$block findInst ${group}_flop_0]
  }
  lassign [$inst getLocation] x y
  dict lappend register_regions [list "" [region_of $x $y]] $iterm
}

# Take every sink off the present clock nets and remove the buffers on them
foreach gate $gate_names {
  foreach iterm [dict get $gate_registers $gate] {
    $iterm disconnect
  }
}
foreach iterm [dict get $gate_registers ""] {
  $iterm disconnect
}
foreach gate $gates {
  [$gate findITerm CLK] disconnect
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
}
foreach buffer [dict get $walk buffers] {
  set output [[$buffer findITerm X] getNet]
  odb::dbInst_destroy $buffer
  if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
set port_net [[$block findBTerm fabric_clk] getNet]
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

# Tree cells
set trunk_buffer sg13g2_buf_16
set sub_arm_buffer sg13g2_buf_8
set branch_buffer sg13g2_buf_8
set region_leaf_buffer sg13g2_buf_4
set trunk_repeater_spacing 450

# Place the root buffer beside the fabric_clk pin
set port_box [[lindex [[$block findBTerm fabric_clk] getBPins] 0] getBBox]
set root_x [expr {[$core xMax] - [um 15]}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set net [add_cell $trunk_buffer clkbuf_0_fabric_clk $port_net $root_x $root_y clock_trunk_0]
set upper_nets [list $net]

# Run the trunk west along band B, then north up the channel to the hub, with a repeater every spacing
set trunk_path [list [list $root_x $root_y] [list $root_x [dict get $band_y b]] \
  [list $channel_x [dict get $band_y b]] [list $channel_x $hub_y]]
set trunk_length 0
foreach start [lrange $trunk_path 0 end-1] end [lrange $trunk_path 1 end] {
  incr trunk_length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
}
set segments [expr {int(ceil($trunk_length / double([um $trunk_repeater_spacing])))}]
for {set stage 1} {$stage <= $segments} {incr stage} {
  set remaining [expr {$stage * $trunk_length / $segments}]
  foreach start [lrange $trunk_path 0 end-1] end [lrange $trunk_path 1 end] {
    set length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
    if {$remaining <= $length} {
      set fraction [expr {$length == 0 ? 0.0 : double($remaining) / $length}]
      set x [expr {[lindex $start 0] + $fraction * ([lindex $end 0] - [lindex $start 0])}]
      set y [expr {[lindex $start 1] + $fraction * ([lindex $end 1] - [lindex $start 1])}]
      break
    }
    set remaining [expr {$remaining - $length}]
  }
  if {$stage == $segments} {
    set net [add_cell $trunk_buffer clkbuf_hub $net $x $y clock_hub]
  } else {
    set net [add_cell $trunk_buffer clkbuf_trunk_$stage $net $x $y clock_trunk_$stage]
  }
  lappend upper_nets $net
  puts "clock_tree: trunk stage $stage at [point_text $x $y]"
}
puts "clock_tree: trunk [format %.0f [microns $trunk_length]] um in $segments segments"

# Branch from the hub to the band taps, arms and sub-arms
set hub_net $net
set sub_arm_nets [dict create]
set arm_nets [dict create]
foreach band {a b} {
  set tap [add_cell $trunk_buffer clkbuf_tap_$band $hub_net $channel_x [dict get $band_y $band] clock_tap_$band]
  lappend upper_nets $tap
  foreach arm {0 1} {
    set arm_x [expr {int([$core xMin] + (2 * $arm + 1) * $quarter)}]
    set arm_net [add_cell $trunk_buffer clkbuf_arm_$band$arm $tap $arm_x [dict get $band_y $band] clock_arm_$band$arm]
    lappend upper_nets $arm_net
    foreach column [list [expr {2 * $arm}] [expr {2 * $arm + 1}]] {
      set region $band$column
      dict set arm_nets $region $arm_net
      lassign [region_centre $region] x y
      set sub_arm [add_cell $sub_arm_buffer clkbuf_sub_arm_$region $arm_net $x $y clock_sub_arm_$region]
      lappend upper_nets $sub_arm
      dict set sub_arm_nets $region $sub_arm
    }
  }
}

# Double the width and spacing of the upper tree on Metal4 and Metal5
create_ndr -name clock_double -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net $upper_nets {
  assign_ndr -ndr clock_double -net [$net getName]
}
puts "clock_tree: [llength $upper_nets] upper tree nets on the double rule"

# Count the input pins on a net
proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centroid {pins} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([mean $xs])}] [expr {round([mean $ys])}]]
}

# Hang the branches of each region on a spine of buffers below its sub-arm. A branch that passes fewer gate stages
# hangs lower on the spine, so that each register sees about the same delay from the sub-arm, and each SRAM chain
# hangs where the spine gives it its lead. A spine level takes another buffer when its buffers are full.
set spine_buffer sg13g2_buf_8
set spine_levels [dict create]
set spine_count 0
proc spine_net {region level} {
  global sub_arm_nets spine_levels spine_buffer spine_count clock_cluster_size
  if {$level == 0} {
    return [dict get $sub_arm_nets $region]
  }
  foreach net [lookup $spine_levels "$region $level" {}] {
    if {[load_count $net] < $clock_cluster_size} {
      return $net
    }
  }
  set input [spine_net $region [expr {$level - 1}]]
  lassign [region_slot $region] x y
  set net [add_cell $spine_buffer clkbuf_spine_${region}_${level}_$spine_count $input $x $y]
  incr spine_count
  dict lappend spine_levels "$region $level" $net
  return $net
}

# Remove the spine buffers left without loads, deepest first
proc prune_spine {} {
  global spine_levels
  set removed 0
  foreach key [lsort -decreasing -integer -index 1 [dict keys $spine_levels]] {
    set kept {}
    foreach net [dict get $spine_levels $key] {
      if {[load_count $net] == 0} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
        incr removed
      } else {
        lappend kept $net
      }
    }
    dict set spine_levels $key $kept
  }
  return $removed
}

# Split points {x y object} into groups of at most size, halving along the longer side. With a diameter (in dbu),
# a group whose longer side exceeds it is halved too.
proc split_groups {points size {diameter 0}} {
  set count [llength $points]
  if {$count <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && ($diameter == 0 || max($x_span, $y_span) <= $diameter)} {
    return [list $points]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first [expr {int(round(double($count) * ($groups / 2) / $groups))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$first - 1}]] $size $diameter] \
    [split_groups [lrange $sorted $first end] $size $diameter]]
}

# Build a regional tree under a net: sg13g2_buf_4 leaves over clusters of at most 8 registers, then sg13g2_buf_8
# levels over clusters of the level below until the net carries 8 loads or fewer. Every branch gets a leaf level,
# even one of 8 registers or fewer, so that branches differ by the upper levels only. With a diameter (in dbu),
# no leaf cluster is wider or taller than it. Each of the given clusters gets a leaf of its own.
set region_count 0
proc build_regional {net pins {diameter 0} {clusters {}}} {
  global clock_cluster_size region_leaf_buffer branch_buffer region_count
  set to_points {iterm {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
  }}
  set points [lmap iterm $pins {apply $to_points $iterm}]
  set groups [expr {[llength $points] ? [split_groups $points $clock_cluster_size $diameter] : {}}]
  foreach cluster $clusters {
    lappend groups [lmap iterm $cluster {apply $to_points $iterm}]
  }
  set cell $region_leaf_buffer
  set prefix clkbuf_leaf
  set first 1
  while {$first || [llength $points] > $clock_cluster_size} {
    if {!$first} {
      set groups [split_groups $points $clock_cluster_size]
    }
    set first 0
    set above {}
    foreach group $groups {
      set x [expr {round([mean [lmap point $group {lindex $point 0}]])}]
      set y [expr {round([mean [lmap point $group {lindex $point 1}]])}]
      set output [add_cell $cell ${prefix}_$region_count "" $x $y]
      incr region_count
      foreach point $group {
        [lindex $point 2] connect $output
      }
      lappend above [list $x $y [[[$output getFirstOutput] getInst] findITerm A]]
    }
    set points $above
    set cell $branch_buffer
    set prefix clkbuf_region
  }
  foreach point $points {
    [lindex $point 2] connect $net
  }
}

# Give every gate its children and the registers below it in a region
set gate_children_names [dict create]
foreach gate $gate_names {
  set parent [dict get $gate_parent $gate]
  if {$parent ne ""} {
    dict lappend gate_children_names $parent $gate
  }
}
proc registers_in {gate region} {
  global register_regions gate_children_names
  set pins [lookup $register_regions [list $gate $region] {}]
  foreach child [lookup $gate_children_names $gate {}] {
    lappend pins {*}[registers_in $child $region]
  }
  return $pins
}

# Take the two flops of each spare group apart, to give them a leaf of their own
proc spare_clusters {pins} {
  set clusters [dict create]
  set rest {}
  foreach iterm $pins {
    if {[regexp {^(spare_g[0-9]+)_flop_[01]$} [[$iterm getInst] getName] -> group]} {
      dict lappend clusters $group $iterm
    } else {
      lappend rest $iterm
    }
  }
  return [list $rest [dict values $clusters]]
}

# Build the ungated branch of each region
set heads {}
set branches {}
dict for {region net} $sub_arm_nets {
  set pins [lookup $register_regions [list "" $region] {}]
  if {[llength $pins]} {
    lassign [region_slot $region] x y
    set free [add_cell $branch_buffer clkbuf_free_$region "" $x $y clock_free_$region]
    lassign [spare_clusters $pins] plain_pins spare_pins
    build_regional $free $plain_pins 0 $spare_pins
    lappend heads [list $region [[[$free getFirstOutput] getInst] findITerm A] $pins [$free getName]]
    lappend branches [list $free $pins]
  }
}

# Clone each gate for every region and group that it serves, parents first. A gate's own registers and each group
# of up to 8 child gates get a copy of their own, so that each copy drives one buffer placed against it and each
# buffer drives 8 loads or fewer. A copy sits at the centroid of the registers below it in its region.
set gate_clock [dict create]
set used_gates [dict create]
set clone_count 0
set stage_count 0
foreach gate $gate_names {
  set original [$block findInst $gate]
  set parent [dict get $gate_parent $gate]
  foreach region [lsort [dict keys [lookup $gate_regions $gate {}]]] {
    set groups {}
    set own [lookup $register_regions [list $gate $region] {}]
    if {[llength $own]} {
      lappend groups [list own $own]
    }
    set children {}
    foreach child [lookup $gate_children_names $gate {}] {
      if {[dict exists $gate_regions $child $region]} {
        lappend children $child
      }
    }
    for {set first 0} {$first < [llength $children]} {incr first $clock_cluster_size} {
      lappend groups [list children [lrange $children $first [expr {$first + $clock_cluster_size - 1}]]]
    }
    foreach group $groups {
      lassign $group kind members
      if {$kind eq "own"} {
        set pins $members
      } else {
        set pins {}
        foreach child $members {
          lappend pins {*}[registers_in $child $region]
        }
      }
      lassign [centroid $pins] x y
      if {![dict exists $used_gates $gate]} {
        dict set used_gates $gate 1
        set gate_inst $original
        $gate_inst setLocation $x $y
        $gate_inst setPlacementStatus PLACED
        set output [[$gate_inst findITerm GCLK] getNet]
      } else {
        set output [clone_gate $original clock_gate_${region}_$clone_count "" $x $y]
        set gate_inst [$block findInst clock_gate_${region}_$clone_count]
        incr clone_count
      }
      set stage [add_cell $branch_buffer clkbuf_gate_${region}_$stage_count $output \
        [expr {$x + [[$gate_inst getMaster] getWidth]}] $y clock_gate_stage_${region}_$stage_count]
      incr stage_count
      if {$kind eq "own"} {
        build_regional $stage $pins
        lappend branches [list $stage $pins]
      } else {
        foreach child $members {
          dict set gate_clock [list $child $region] $stage
        }
      }
      if {$parent eq ""} {
        lappend heads [list $region [$gate_inst findITerm CLK] $pins [$stage getName]]
      } else {
        [$gate_inst findITerm CLK] connect [dict get $gate_clock [list $gate $region]]
      }
    }
  }
}
puts "clock_tree: [llength $gate_names] gates, $clone_count copies, [llength $branches] branches under\
  [llength $heads] heads, $region_count regional tree buffers"

# Build the planned sample_clk tree, and note its regional cells, which its own balance has set
set sample_first $region_count
source $::env(PROJECT_DIR)/flow/sample_tree.tcl
set_propagated_clock [all_clocks]
set sample_cells [dict create]
for {set index $sample_first} {$index < $region_count} {incr index} {
  dict set sample_cells clkbuf_leaf_$index 1
  dict set sample_cells clkbuf_region_$index 1
}

# Hang every head on the first spine level, then move each one down by the stages that it arrives before the
# latest head. A move changes the load of the spine buffers that the other heads share, so the target and the
# stage delay stay those of the first pass, and later passes move a head only by whole stages of its error.
set head_levels [lrepeat [llength $heads] 1]
foreach head $heads {
  lassign $head region pin
  $pin connect [spine_net $region 1]
}

# Size the fabric_clk leaves, then the regional levels above them, down where the smaller cell keeps the slew and
# stays within the level's spread of delays (specification, Power recovery, release 2.0), ahead of the passes
# that balance the branches
global_connect
detailed_placement
size_tree_level {^clkbuf_leaf_[0-9]+$} $region_leaf_buffer $tree_leaf_small $tree_size_quantile $tree_size_slew \
  $sample_cells
size_tree_level {^clkbuf_region_[0-9]+$} $branch_buffer $tree_region_small $tree_size_quantile $tree_size_slew \
  $sample_cells
proc head_arrivals {} {
  global heads
  return [lmap head $heads {mean [lmap iterm [lindex $head 2] {late_arrival [pin_of $iterm]}]}]
}
set spine_step 0.11
for {set pass 1} {$pass <= 4} {incr pass} {
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set arrivals [head_arrivals]
  if {$pass == 1} {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  puts [format "clock_tree: spine pass %d, %d heads from %.3f to %.3f ns, target %.3f ns, %d spine buffers" $pass \
    [llength $heads] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $target \
    [tcl::mathop::+ 0 {*}[lmap nets [dict values $spine_levels] {llength $nets}]]]
  set moves {}
  set index -1
  foreach head $heads arrival $arrivals level $head_levels {
    incr index
    set error [expr {($target - $arrival) / $spine_step}]
    set shift [expr {$pass == 1 ? int(round($error)) : int($error)}]
    set new_level [expr {max(1, $level + $shift)}]
    if {$new_level == $level} {
      continue
    }
    lassign $head region pin
    $pin disconnect
    $pin connect [spine_net $region $new_level]
    lset head_levels $index $new_level
    lappend moves $index [expr {$new_level - $level}] $arrival
  }
  prune_spine
  if {![llength $moves]} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set after [head_arrivals]
  set steps {}
  foreach {index shift before} $moves {
    lappend steps [expr {([lindex $after $index] - $before) / $shift}]
  }
  if {$pass == 1} {
    set spine_step [expr {max(0.05, [mean $steps])}]
  }
  puts [format "clock_tree: %d heads moved, %.3f ns a spine stage" [expr {[llength $moves] / 3}] [mean $steps]]
}
foreach head $heads level $head_levels arrival [head_arrivals] {
  puts [format "clock_tree: head %s in %s on spine level %d, %d registers at %.3f ns" [lindex $head 3] \
    [lindex $head 0] $level [llength [lindex $head 2]] $arrival]
}

# Delay each early branch by a chain of sg13g2_buf_4 ahead of its buffer, in the row above it, so that a gate
# still drives a short net and the branch keeps its sg13g2_buf_8 at the regional tree. What remains after the
# spine is the gap between a parent's own registers and its children's, and the depth of the regional trees.
set balance_buffer sg13g2_buf_4
set balance_step 0.12
set balance_count 0
proc branch_arrivals {} {
  global branches
  return [lmap branch $branches {mean [lmap iterm [lindex $branch 1] {late_arrival [pin_of $iterm]}]}]
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set arrivals [branch_arrivals]
  if {$pass == 1} {
    set target [tcl::mathfunc::max {*}$arrivals]
  }
  puts [format "clock_tree: trim pass %d, %d branches from %.3f to %.3f ns, mean %.3f ns" $pass [llength $branches] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
  set added {}
  set index -1
  foreach branch $branches arrival $arrivals {
    incr index
    set stages [expr {int(($target - $arrival) / $balance_step + 0.3)}]
    if {$stages < 1} {
      continue
    }
    set driver [[[lindex $branch 0] getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    [$driver findITerm A] disconnect
    lassign [$driver getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      set input [add_cell $balance_buffer delaybuf_trim_$balance_count $input [expr {$x + $stage * [um 2.4]}] \
        [expr {$y + [um 3.78]}]]
      incr balance_count
    }
    [$driver findITerm A] connect $input
    lappend added $index $stages $arrival
  }
  if {![llength $added]} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set after [branch_arrivals]
  set steps {}
  foreach {index stages before} $added {
    lappend steps [expr {([lindex $after $index] - $before) / $stages}]
  }
  set balance_step [expr {max(0.05, [mean $steps])}]
  puts [format "clock_tree: one trim stage takes %.3f ns" $balance_step]
}
set arrivals [branch_arrivals]
puts [format "clock_tree: %d trim buffers, branches from %.3f to %.3f ns" $balance_count \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_fabric_tree "before SRAM chains"

# Drive each SRAM from the spine of its nearest region through copies of its gates and a chain of buffers. A
# chain is built, measured and moved along the spine until it meets its lead.
proc build_sram_chain {inst driver stages} {
  global sram_clocks sram_gates sram_clock_buffer sram_chain_cells sram_chain_index sram_buffer_count
  set pins [dict get $sram_clocks $inst]
  lassign [[lindex $pins 0 0] getAvgXY] found pin_x pin_y
  set source [[$driver getFirstOutput] getInst]
  lassign [$source getLocation] x y
  set cells {}
  set net $driver
  foreach gate [dict get $sram_gates $inst] {
    set name clock_gate_sram_${sram_chain_index}_[llength $cells]
    set net [clone_gate [[ord::get_db_block] findInst $gate] $name $net $x [expr {$y + [um 3.78]}]]
    lappend cells [[ord::get_db_block] findInst $name]
  }
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {$stages == 1 ? 0.0 : 0.85 * $stage / ($stages - 1)}]
    set name sram_clock_buffer_$sram_buffer_count
    set net [add_cell $sram_clock_buffer $name $net [expr {$x + $fraction * ($pin_x - $x)}] \
      [expr {$y + $fraction * ($pin_y - $y)}] sram_clock_$sram_buffer_count]
    incr sram_buffer_count
    lappend cells [[ord::get_db_block] findInst $name]
  }
  foreach entry $pins {
    [lindex $entry 0] connect $net
  }
  dict set sram_chain_cells $inst $cells
  incr sram_chain_index
}

proc remove_sram_chain {inst} {
  global sram_clocks sram_chain_cells
  foreach entry [dict get $sram_clocks $inst] {
    [lindex $entry 0] disconnect
  }
  foreach cell [dict get $sram_chain_cells $inst] {
    set output [[$cell findITerm [expr {[is_clock_gate $cell] ? "GCLK" : "X"}]] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
  }
}

proc sram_arrival {inst} {
  global sram_clocks
  estimate_parasitics -placement
  set pin [pin_of [lindex [dict get $sram_clocks $inst] 0 0]]
  return [list [late_arrival $pin] [get_property $pin slew_max]]
}

set sram_chain_cells [dict create]
set sram_chain_index 0
set sram_buffer_count 0
dict for {inst pins} $sram_clocks {
  lassign [[lindex $pins 0 0] getAvgXY] found pin_x pin_y
  set nearest ""
  dict for {region net} $sub_arm_nets {
    lassign [region_centre $region] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $region $distance]
    }
  }
  lassign $nearest region distance
  set target [expr {[edge_register_latency $inst fabric_clk] - $sram_clock_lead}]
  set level 0
  set driver [spine_net $region $level]
  set stages [expr {max($distance > [um 150] ? 2 : 1, int(ceil($distance / double([um $sram_buffer_reach]))))}]
  set best {}
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    build_sram_chain $inst $driver $stages
    lassign [sram_arrival $inst] arrival slew
    set miss [expr {$arrival - $target}]
    puts [format "clock_tree: %s from %s through %d stages at %.3f ns (slew %.3f), target %.3f ns" [$inst getName] \
      [$driver getName] $stages $arrival $slew $target]
    if {$best eq {} || abs($miss) < [lindex $best 0]} {
      set best [list [expr {abs($miss)}] $driver]
    }
    if {abs($miss) <= 0.1} {
      break
    }
    if {$miss < 0} {
      incr level [expr {max(1, int(round(-$miss / $spine_step)))}]
      set driver [spine_net $region $level]
    } elseif {$level > 0} {
      set level [expr {max(0, $level - max(1, int(round($miss / $spine_step))))}]
      set driver [spine_net $region $level]
    } elseif {$driver eq [dict get $sub_arm_nets $region]} {
      set driver [dict get $arm_nets $region]
    } else {
      break
    }
    remove_sram_chain $inst

    # Build the nearest chain again once the attempts run out, so that the SRAM stays clocked
    if {$attempt == 4} {
      build_sram_chain $inst [lindex $best 1] $stages
      puts [format "clock_tree: %s keeps the chain from %s, %.3f ns off its target" [$inst getName] \
        [[lindex $best 1] getName] [lindex $best 0]]
    }
  }
}
puts "clock_tree: [prune_spine] spine buffers left without loads removed"

# Stop the spare flip-flops' clock in the functional mode: each spare leaf makes way for its gate
swap_spare_leaves
global_connect
