# Palette-EP metal-only stepping

source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/eco_routing.tcl
source $::env(STEPPING_PATCH)
set ::clock_tree_built 1
set stage_start [clock seconds]
read_db $::env(STEPPING_BASE)
read_timing_views slow
read_constraints $func_sdc
source $platform_dir/setRC.tcl
set_estimate_rc slow
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]

# Look a name of the written netlist up in the database, which escapes the brackets of internal names
proc find_object {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}

proc find_inst {name} {
  return [find_object Inst $name]
}

proc find_net {name} {
  return [find_object Net $name]
}

proc step {name} {
  global stage_start
  puts "stepping: $name at [expr {[clock seconds] - $stage_start}] s"
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The item of {item place ...} nearest a place, the first one on a tie
proc nearest {pairs place} {
  set best ""
  foreach {item item_place} $pairs {
    set reach [distance $item_place $place]
    if {$best eq "" || $reach < $best_reach} {
      set best $item
      set best_reach $reach
    }
  }
  return $best
}

proc distance {from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Follow a clock pin up through the tree and its clock gates to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    set inputs [lsearch -all -inline -not -exact [lmap term [[$driver getInst] getITerms] {
      expr {[$term isInputSignal] && [$term getNet] ne "NULL" ? $term : ""}
    }] ""]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the free spares of each kind. A gate is free while its output is open, a flop while its data pin is tied.
set kinds {inv_0 inv inv_1 inv nand nand nor nor a21oi_0 a21oi a21oi_1 a21oi mux_0 mux mux_1 mux buf buf
  flop_0 flop flop_1 flop}
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g[0-9]+)_(\w+)$} [$inst getName] -> group cell] || ![dict exists $kinds $cell]} {
    continue
  }
  set kind [dict get $kinds $cell]
  if {$kind eq "flop"} {
    set data [[$inst findITerm D] getNet]
    if {$data eq "NULL" || ![string match ${group}_low_* [$data getName]]} {
      continue
    }
    if {[clock_port [$inst findITerm CLK]] ne "fabric_clk"} {
      continue
    }
  } else {
    set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {[$output getNet] ne "NULL"} {
      continue
    }
  }
  dict lappend free $kind $inst
}
dict for {kind insts} $free {
  puts "stepping: [llength $insts] free spare $kind cells"
}

# The cell pin that drives a net, or "" where a port or nothing does
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Locate each point from the base layout's cells that it reads and feeds
proc net_driver_centre {name} {
  set net [find_net $name]
  if {$net eq "NULL"} {
    error "stepping: net $name is not in the base layout"
  }
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [inst_centre [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean_place {places} {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  return [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}

set places [dict create]
foreach entry $stepping_points {
  lassign $entry point kind output target
  dict set places $point {}
  if {$kind eq "changed register"} {
    set sink [find_inst $target]
    if {$sink eq "NULL"} {
      error "stepping: register $target is not in the base layout"
    }
    dict lappend places $point [inst_centre $sink]
  }
}
foreach gate $stepping_gates {
  lassign $gate name kind point pins
  foreach {pin ref} $pins {
    lassign $ref ref_kind value
    if {$ref_kind eq "net"} {
      dict lappend places $point [net_driver_centre [lindex $value 0]]
    }
  }
}

# A new register also sits between the points that read it
foreach gate $stepping_gates {
  lassign $gate name kind point pins
  foreach {pin ref} $pins {
    lassign $ref ref_kind value
    if {$ref_kind eq "new_register" && [llength [dict get $places $point]] > 0} {
      dict lappend places $value [mean_place [dict get $places $point]]
    }
  }
}
set anchors [dict create]
dict for {point point_places} $places {
  if {[llength $point_places] == 0} {
    error "stepping: $point reads no net of the base layout"
  }
  dict set anchors $point [mean_place $point_places]
}

# Count the free spares of each group
proc group_of {inst} {
  regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
  return $group
}

proc free_in_group {group kind} {
  global free
  set found {}
  if {[dict exists $free $kind]} {
    foreach inst [dict get $free $kind] {
      if {[group_of $inst] eq $group} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Place a group by its first free spare of the kinds that a point needs
proc group_place {group needed} {
  foreach need [dict keys $needed] {
    set insts [free_in_group $group $need]
    if {[llength $insts] > 0} {
      return [inst_centre [lindex $insts 0]]
    }
  }
  error "stepping: group $group has none of [dict keys $needed] free"
}

proc take {inst anchor} {
  global free kinds
  regexp {^spare_g[0-9]+_(\w+)$} [$inst getName] -> cell
  set kind [dict get $kinds $cell]
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
  puts [format "stepping: %-28s %-6s %s, %.1f um from its point" [$inst getName] $kind [[$inst getMaster] getName] \
    [ord::dbu_to_microns [distance [inst_centre $inst] $anchor]]]
  return $inst
}

# The nearest free spare of a kind, or "" where none is left
proc nearest_free {kind anchor} {
  global free
  set pairs {}
  foreach inst [expr {[dict exists $free $kind] ? [dict get $free $kind] : {}}] {
    lappend pairs $inst [inst_centre $inst]
  }
  return [nearest $pairs $anchor]
}

# Take the nearest free spare of a kind
proc take_spare {kind anchor} {
  set best [nearest_free $kind $anchor]
  if {$best eq ""} {
    error "stepping: no free spare $kind left"
  }
  return [take $best $anchor]
}

# Bind each point's cells in the nearest group that holds all of them, so that the point's nets stay short; a
# point that no group can hold takes the nearest spare of each kind
set groups [lsort -unique [lmap inst [concat {*}[dict values $free]] {group_of $inst}]]
set bound [dict create]
set registers [dict create]
foreach entry $stepping_points {
  lassign $entry point kind output target
  set needed [dict create]
  if {$kind eq "new register"} {
    dict incr needed flop
  }
  foreach gate $stepping_gates {
    lassign $gate name gate_kind gate_point pins
    if {$gate_point eq $point} {
      dict incr needed $gate_kind
    }
  }
  set anchor [dict get $anchors $point]
  set best ""
  foreach group $groups {
    set fits 1
    dict for {need count} $needed {
      if {[llength [free_in_group $group $need]] < $count} {
        set fits 0
      }
    }
    if {!$fits} {
      continue
    }
    set reach [distance [group_place $group $needed] $anchor]
    if {$best eq "" || $reach < $best_reach} {
      set best $group
      set best_reach $reach
    }
  }
  # With no group able to hold the whole point, start in the group that holds most of it nearest the register that
  # the point feeds, so that the wire into the register's pin stays short, and take the rest nearest to that group.
  # Revision B's first trial started near the point's centre and left 300 um of Metal3 on a D pin, over the antenna
  # ratio, which jumpers did not mend.
  if {$best eq ""} {
    if {$kind eq "changed register"} {
      set anchor [inst_centre [find_inst $target]]
    }
    set most 0
    foreach group $groups {
      set held 0
      dict for {need count} $needed {
        incr held [expr {min($count, [llength [free_in_group $group $need]])}]
      }
      if {$held == 0} {
        continue
      }
      set reach [distance [group_place $group $needed] $anchor]
      if {$held > $most || $held == $most && $reach < $most_reach} {
        set most $held
        set most_reach $reach
        set start $group
      }
    }
    set anchor [group_place $start $needed]
    puts "stepping: $point takes group $start first and the nearest spares to it"
  } else {
    puts "stepping: $point takes group $best"
  }
  if {$kind eq "new register"} {
    set flop [expr {$best eq "" ? [take_spare flop $anchor] : [take [lindex [free_in_group $best flop] 0] $anchor]}]
    dict set registers $point $flop
  }
  # Bind from the gate that drives the point's register back to its inputs, so the first gates take the start group
  foreach gate [lreverse $stepping_gates] {
    lassign $gate name gate_kind gate_point pins
    if {$gate_point eq $point} {
      dict set bound $name [expr {$best eq "" ? [take_spare $gate_kind $anchor] \
        : [take [lindex [free_in_group $best $gate_kind] 0] $anchor]}]
    }
  }
}
step "[dict size $bound] gates and [dict size $registers] flops bound"

# Note which spare flop holds which new register, for the checks that match registers by name
set register_file [open $build_dir/stepping_registers.txt w]
dict for {register flop} $registers {
  puts $register_file "$register [$flop getName]"
}
close $register_file

# Note each pin's net before the change
set touched [dict create]
set loads_before [dict create]
proc touch {net} {
  global touched loads_before
  if {$net ne "NULL"} {
    dict set touched [$net getName] $net
    if {![dict exists $loads_before [$net getName]]} {
      dict set loads_before [$net getName] [loads $net]
    }
  }
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Of the nets that carry a function, the nearest one with a load to spare
proc nearest_net {names place} {
  global max_fanout
  set pairs {}
  foreach name $names {
    set net [find_net $name]
    if {$net ne "NULL" && [loads $net] < $max_fanout} {
      lappend pairs $net [net_driver_centre $name]
    }
  }
  set best [nearest $pairs $place]
  if {$best eq ""} {
    error "stepping: every net of {$names} has $max_fanout loads"
  }
  return $best
}

# Connect a pin to the net of a reference, leaving its tie
proc join_pin {iterm ref} {
  global block bound registers ties max_fanout
  lassign $ref kind name
  set inst [$iterm getInst]
  switch $kind {
    net {
      set net [expr {[llength $name] == 1 ? [find_net [lindex $name 0]] : [nearest_net $name [inst_centre $inst]]}]
    }
    patch {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    new_register {
      set net [[[dict get $registers $name] findITerm Q] getNet]
    }
    constant {
      # A constant 0 leaves a pin on the second tie-low net where it sits there already (mux_1's A1), and takes
      # that net where the first one has no load to spare
      set group [group_of $inst]
      set net [$block findNet ${group}_[expr {$name ? "high" : "low_0"}]]
      set old [$iterm getNet]
      if {!$name && $old ne $net && ($old ne "NULL" && [$old getName] eq "${group}_low_1"
          || [loads $net] >= $max_fanout)} {
        set net [$block findNet ${group}_low_1]
      }
    }
  }
  if {$net eq "NULL"} {
    error "stepping: no net for $ref at [$inst getName]/[[$iterm getMTerm] getName]"
  }
  set old [$iterm getNet]
  touch $old
  touch $net
  foreach changed [list $old $net] {
    if {$changed ne "NULL" && [$changed isDoNotTouch]} {
      $changed setDoNotTouch 0
      dict set ties [$changed getName] $changed
    }
  }
  $iterm disconnect
  $iterm connect $net
}

# Slack of each net that the patch may tap, on the base layout's own extraction, for the tap step below. The
# step is off unless STEPPING_TAP_MARGIN (ns) is set, so that release 1.3's steppings rebuild as they were.
set tap_margin [expr {[info exists ::env(STEPPING_TAP_MARGIN)] ? $::env(STEPPING_TAP_MARGIN) : ""}]
set tap_slack [dict create]
if {$tap_margin ne ""} {
  read_spef [file dirname $::env(STEPPING_BASE)]/6_final_slow.spef
  set base_worst [sta::worst_slack -max]
  foreach gate $stepping_gates {
    foreach {pin ref} [lindex $gate 3] {
      if {[lindex $ref 0] ne "net"} {
        continue
      }
      foreach net_name [lindex $ref 1] {
        set net [find_net $net_name]
        if {$net eq "NULL" || [dict exists $tap_slack [$net getName]]} {
          continue
        }
        set driver [net_driver $net]
        if {$driver ne ""} {
          set pin_name [string map {[ \\[ ] \\]} [[$driver getInst] getName]]/[[$driver getMTerm] getName]
          dict set tap_slack [$net getName] [get_property [get_pins $pin_name] slack_max]
        }
      }
    }
  }
  puts "stepping: base worst setup slack [format %.3f $base_worst] ns, [dict size $tap_slack] nets that the patch\
    may tap timed"
}

# Repair step, first half: the base's worst setup slack at the slow corner, and the slack at each changed register's
# data pin, on wires estimated from the placement, which the step compares with the same estimate after the change
proc pin_slack {name pin} {
  return [get_property [get_pins [string map {[ \\[ ] \\]} $name]/$pin] slack_max]
}
estimate_parasitics -placement
set repair_worst [sta::worst_slack -max]
set repair_base [dict create]
foreach entry $stepping_points {
  lassign $entry point kind output target
  if {$kind eq "changed register"} {
    dict set repair_base $point [pin_slack $target D]
  }
}
puts [format "stepping: base worst setup slack %.3f ns on placement-estimated wires" $repair_worst]

set max_fanout 8
set ties [dict create]
foreach gate $stepping_gates {
  lassign $gate name kind point pins
  set inst [dict get $bound $name]
  $inst setDoNotTouch 0
  foreach {pin ref} $pins {
    join_pin [$inst findITerm $pin] $ref
  }
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  join_pin $output [list patch $name]
}

# Follow a net up through buffers to the net that its tree starts from
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# Reset a new register as its siblings are (the registers of the same name with another index): from the nearest
# net of their reset tree with a load to spare
proc sibling_reset {register flop} {
  global max_fanout
  set block [ord::get_db_block]
  set stem [string range $register 0 [string first {[} $register]]
  if {$stem eq ""} {
    error "stepping: new register $register has no index, so it has no siblings"
  }
  set roots [dict create]
  foreach other [$block getInsts] {
    set reset [$other findITerm RESET_B]
    set sibling [expr {[string first $stem [string map {\\ ""} [$other getName]]] == 0}]
    if {$sibling && $reset ne "NULL" && [$reset getNet] ne "NULL"} {
      dict set roots [[tree_root [$reset getNet]] getName] 1
    }
  }
  if {[dict size $roots] != 1} {
    error "stepping: the ${stem}...\] registers hang on [dict size $roots] reset trees, not one"
  }
  set pairs {}
  foreach other [$block getInsts] {
    set reset [$other findITerm RESET_B]
    if {$reset eq "NULL" || [$reset getNet] eq "NULL" || [string match spare_g* [[$reset getNet] getName]]} {
      continue
    }
    set net [$reset getNet]
    if {[loads $net] < $max_fanout && [dict exists $roots [[tree_root $net] getName]]} {
      lappend pairs $net [inst_centre $other]
    }
  }
  set best [nearest $pairs [inst_centre $flop]]
  if {$best eq ""} {
    error "stepping: no net of the ${stem}...\] registers' reset tree has a load to spare"
  }
  return $best
}

# Feed each changed register, and the data and reset of each new one
foreach entry $stepping_points {
  lassign $entry point kind output target
  if {$kind eq "changed register"} {
    join_pin [[find_inst $target] findITerm D] $output
  } else {
    set flop [dict get $registers $point]
    join_pin [$flop findITerm D] $output
    set reset [sibling_reset $point $flop]
    join_pin [$flop findITerm RESET_B] [list net [list [$reset getName]]]
    puts "stepping: [$flop getName] holds $point, reset by [$reset getName] of its siblings' tree"
  }
}

# Open the clock gate of each pair whose flop the change takes, on the group's tie-high net, since GATE on
# scan_mode stops the pair's clock in the functional mode
set opened 0
dict for {register flop} $registers {
  set group [group_of $flop]
  set driver [net_driver [[$flop findITerm CLK] getNet]]
  if {$driver eq ""} {
    error "stepping: [$flop getName] has no clock driver"
  }
  set gate [$driver getInst]
  if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} {
    puts "stepping: [$flop getName] hangs on [$gate getName] ([[$gate getMaster] getName]), which no GATE stops"
    continue
  }
  if {[$gate getName] ne "clock_gate_$group"} {
    error "stepping: [$flop getName] hangs on [$gate getName], not on its pair's gate clock_gate_$group"
  }
  set mode [[$gate findITerm GATE] getNet]
  join_pin [$gate findITerm GATE] [list net [list ${group}_high]]
  puts "stepping: [$gate getName] GATE moved from [expr {$mode eq "NULL" ? "no net" : [$mode getName]}] to\
    ${group}_high for $register"
  incr opened
}
step "$opened spare clock gates opened"

# Timing step: a spare gate of drive strength 1 that feeds a register's data pin over a long wire gives a slow edge,
# which the register's setup time counts twice (revision B's first trial: an AND-OR-invert over 229 um, 50 fF, a
# 0.67 ns edge and a 0.50 ns setup time). Such a wire takes the driving gate's group's buffer, next to the gate.
set buffer_reach [ord::microns_to_dbu 100]
foreach entry $stepping_points {
  lassign $entry point kind output target
  set register [expr {$kind eq "changed register" ? [find_inst $target] : [dict get $registers $point]}]
  set data [$register findITerm D]
  set net [$data getNet]
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver [$driver getInst]
  if {![regexp {^spare_g[0-9]+_} [$driver getName]]} {
    continue
  }
  set reach [distance [inst_centre $driver] [inst_centre $register]]
  if {$reach <= $buffer_reach} {
    continue
  }
  set buffers [free_in_group [group_of $driver] buf]
  if {[llength $buffers] == 0} {
    puts "stepping: [$driver getName] feeds $point over [ord::dbu_to_microns $reach] um, and its group has no free\
      buffer"
    continue
  }
  set buffer [take [lindex $buffers 0] [inst_centre $driver]]
  $buffer setDoNotTouch 0
  join_pin [$buffer findITerm A] [list patch [$net getName]]
  join_pin [$buffer findITerm X] [list patch [$net getName]_buffered]
  join_pin $data [list patch [$net getName]_buffered]
  puts "stepping: [$buffer getName] buffers [$net getName] into $point, [ord::dbu_to_microns $reach] um from\
    [$driver getName]"
}

# Tap step (with STEPPING_TAP_MARGIN): a tapped net whose slack on the base lies within the margin of the base's
# worst slack, and whose new loads reach more than 100 um from its driver, feeds those loads through the free
# buffer nearest its driver, if that buffer is nearer than the nearest new load. The near-critical net then
# carries one short wire more instead of the patch's long ones (A1's worst path through ahb_hwdata[7]'s input
# buffer, whose net the patch loads 130 and 327 um away, lost 0.020 ns without it).
if {$tap_margin ne ""} {
  dict for {name net} $touched {
    if {![dict exists $tap_slack $name] || [dict get $tap_slack $name] > $base_worst + $tap_margin} {
      continue
    }
    set driver [net_driver $net]
    set new_loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && [regexp {^spare_g[0-9]+_} [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    if {$driver eq "" || [llength $new_loads] == 0} {
      continue
    }
    set place [inst_centre [$driver getInst]]
    set reaches [lsort -integer [lmap iterm $new_loads {distance $place [inst_centre [$iterm getInst]]}]]
    if {[lindex $reaches end] <= $buffer_reach} {
      continue
    }
    set buffer [nearest_free buf $place]
    if {$buffer eq "" || [distance [inst_centre $buffer] $place] >= [lindex $reaches 0]} {
      puts "stepping: tapped net $name has no free buffer nearer its driver than its nearest new load"
      continue
    }
    take $buffer $place
    $buffer setDoNotTouch 0
    join_pin [$buffer findITerm A] [list net [list $name]]
    join_pin [$buffer findITerm X] [list patch ${name}_tap]
    foreach iterm $new_loads {
      join_pin $iterm [list patch ${name}_tap]
    }
    puts [format "stepping: %s feeds the patch's %d loads of %s (%.3f ns on the base), %.1f to %.1f um from its\
      driver" [$buffer getName] [llength $new_loads] $name [dict get $tap_slack $name] \
      [ord::dbu_to_microns [lindex $reaches 0]] [ord::dbu_to_microns [lindex $reaches end]]]
  }
}

# Repair step, second half: a changed or new register whose data pin, on the same estimate, comes out below both
# the base's worst slack and its own slack on the base has its worst path followed from the start. The stage
# (driver and wire) that takes longest, of those whose net reaches a load over 100 um away and whose driver has a
# free spare buffer within 50 um, then feeds its loads through that buffer, and the pin is timed again, up to four
# buffers a pin. B1 on run 56's revision B: a NAND3 of drive strength 1 drove 480 um to ahb_hrdata[7]'s read logic
# in 1.8 ns, and the patch's three multiplexers, which no group holds together, added 0.6 ns, which left the pin
# 0.044 ns short of its period at sign-off.
set repair_buffers 0
foreach entry $stepping_points {
  lassign $entry point kind output target
  set register [expr {$kind eq "changed register" ? $target : [[dict get $registers $point] getName]}]
  set floor [expr {[dict exists $repair_base $point] ? min($repair_worst, [dict get $repair_base $point])
    : $repair_worst}]
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set slack [pin_slack $register D]
    if {$slack >= $floor} {
      break
    }
    set path_end [lindex [find_timing_paths -to [get_pins [string map {[ \\[ ] \\]} $register]/D] \
      -path_delay max -group_path_count 1] 0]
    set points [get_property $path_end points]
    set best ""
    for {set index 1} {$index + 1 < [llength $points]} {incr index} {
      set pin [get_property [lindex $points $index] pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name
      set inst [find_inst $inst_name]
      set net [[$inst findITerm $pin_name] getNet]
      set place [inst_centre $inst]
      set reach 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set reach [expr {max($reach, [distance $place [inst_centre [$iterm getInst]]])}]
        }
      }
      set buffer [nearest_free buf $place]
      if {$reach <= $buffer_reach || $buffer eq "" || [distance [inst_centre $buffer] $place] > $buffer_reach / 2} {
        continue
      }
      set delay [expr {[get_property [lindex $points [expr {$index + 1}]] arrival]
        - [get_property [lindex $points [expr {$index - 1}]] arrival]}]
      if {$best eq "" || $delay > $best_delay} {
        set best $net
        set best_delay $delay
        set best_buffer $buffer
        set best_place $place
        set best_reach $reach
      }
    }
    if {$best eq ""} {
      puts [format "stepping: %s at %.3f ns (floor %.3f ns) has no stage that a spare buffer can take" $point \
        $slack $floor]
      break
    }
    set name [$best getName]
    set loads [lmap iterm [$best getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    take $best_buffer $best_place
    $best_buffer setDoNotTouch 0
    join_pin [$best_buffer findITerm A] [list net [list $name]]
    join_pin [$best_buffer findITerm X] [list patch ${name}_repair]
    foreach iterm $loads {
      join_pin $iterm [list patch ${name}_repair]
    }
    incr repair_buffers
    puts [format "stepping: %s at %.3f ns (floor %.3f ns): %s feeds the %d loads of %s (%.3f ns a stage, %.1f um)" \
      $point $slack $floor [$best_buffer getName] [llength $loads] $name $best_delay \
      [ord::dbu_to_microns $best_reach]]
  }
  if {$round == 4} {
    estimate_parasitics -placement
    set slack [pin_slack $register D]
  }
  puts [format "stepping: %s at %.3f ns on placement-estimated wires (floor %.3f ns)" $point $slack $floor]
}
puts "stepping: $repair_buffers spare buffers taken by the repair step"

dict for {name net} $ties {
  if {[string match spare_g* $name]} {
    $net setDoNotTouch 1
  }
}

# Drop each net that the change left without a load, with its driver's pin, since a net of one pin gets no guide
# and stops the detailed router (DRT-0222). The driver stays in place, unconnected at its output.
dict for {name net} $touched {
  if {[loads $net] == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      puts "stepping: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left without a load, net $name dropped"
      $iterm disconnect
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# Hold every touched net to the fanout limit, tie nets too, unless the change only took loads off it. The
# scan_mode net that an opened clock gate's GATE leaves may hold more loads than the limit in the base.
dict for {name net} $touched {
  if {[loads $net] > $max_fanout && [loads $net] >= [dict get $loads_before $name]} {
    error "stepping: net $name has [loads $net] loads, over $max_fanout"
  }
}
puts "stepping: [dict size $touched] nets touched"

# Drop the touched nets' wires and keep every other net's guides
set guides [saved_guides]
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Take the upper tree's double rule off for the routing, as the timing ECO does, so that its nets are not ripped up
set rule_nets [rules_taken_off]

# Route the touched nets
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
restore_guides $guides $touched
step "global route"
set route_options [list -output_drc $build_dir/reports/stepping_route_drc.rpt -droute_end_iter $eco_route_iterations \
  -verbose 1]
detailed_route {*}$route_options
step "detailed route"

# Mend antennas by layer jumpers only, since a diode would be a new cell
if {[check_antennas]} {
  puts "stepping: antenna violations, repaired by jumpers"
  repair_antennas -jumper_only
  restore_guides [saved_guides] {}
  detailed_route {*}$route_options
}
foreach {net rule} $rule_nets {
  $net setNonDefaultRule $rule
}
set antenna_nets [check_antennas -report_file $build_dir/reports/stepping_antennas.rpt]
set report [open $build_dir/reports/stepping_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
if {$antenna_nets > 0 || $markers > 0} {
  error "stepping: $antenna_nets nets break the antenna rule and $markers router markers are left"
}

# Check that no cell was added, removed, moved or resized
set base_cells [dict create]
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(STEPPING_BASE)
foreach inst [[[$base_db getChip] getBlock] getInsts] {
  dict set base_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set cell_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]
      || [dict get $base_cells $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    puts "stepping: cell $name differs from the base layout"
    incr cell_changes
  }
  dict unset base_cells $name
}
incr cell_changes [dict size $base_cells]
if {$cell_changes > 0} {
  error "stepping: $cell_changes cells added, removed, moved or resized"
}

save_stage 6_final
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v
step "saved"
