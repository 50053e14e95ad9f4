# Spare cell check

source $::env(PROJECT_DIR)/flow/common.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/6_final.odb"}]
if {[info exists ::env(CHECK_REVISION)]} {
  set revision $::env(CHECK_REVISION)
}

proc say {message} {
  puts "check_spares: $message"
  flush stdout
}

proc fail_now {message} {
  say "FAIL $message"
  exit 1
}

# Limits
set group_count 54
set leaf_reach 60.0
set tie_load_limit 8
set share_limits {0.01 0.02}
set block_size {33.60 7.56}

# Cells of one group by role, and the tie net of each gate input
set roles {
  flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1 inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2 nand sg13g2_nand2_1
  nor sg13g2_nor2_1 a21oi_0 sg13g2_a21oi_1 a21oi_1 sg13g2_a21oi_1 mux_0 sg13g2_mux2_1 mux_1 sg13g2_mux2_1
  buf sg13g2_buf_4 tiehi sg13g2_tiehi tielo_0 sg13g2_tielo tielo_1 sg13g2_tielo
}
set gate_ties {
  inv_0 {A low_0} inv_1 {A low_0} nand {A high B high} nor {A low_0 B low_0}
  a21oi_0 {A1 low_1 A2 low_1 B1 low_1} a21oi_1 {A1 low_1 A2 low_1 B1 low_1}
  mux_0 {A0 high A1 high S low_0} mux_1 {A0 high A1 low_1 S low_0} buf {A low_1}
}
set gate_outputs {inv_0 Y inv_1 Y nand Y nor Y a21oi_0 Y a21oi_1 Y mux_0 X mux_1 X buf X}
set tie_drivers {high {tiehi L_HI} low_0 {tielo_0 L_LO} low_1 {tielo_1 L_LO}}

# Open the layout and its clocks
say "revision $revision, reading $database"
if {![file isfile $database]} {
  fail_now "$database does not exist"
}
if {[catch {read_db $database} message]} {
  fail_now "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_now "$database holds no block"
}
if {[catch {read_timing_views} message]} {
  fail_now "cannot read the Liberty views: $message"
}
if {[catch {read_constraints $func_sdc} message]} {
  fail_now "cannot read $func_sdc: $message"
}
if {![info exists spare_places] || ![dict exists $spare_places $revision]} {
  fail_now "flow/settings.tcl holds no spare places for revision $revision"
}

proc microns {value} {
  return [expr {$value / 1000.0}]
}

proc centre {box} {
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "no net" : [plain [$net getName]]}]
}

proc is_diode {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# A buffer or delay cell on a scan link or the scan_en tree
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]]
}

# Drop the escapes that OpenDB keeps in bus bit names
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc drivers_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} {
      lappend found $iterm
    }
  }
  return $found
}

# Describe a pin's connection for the list of used spares
proc connection {iterm} {
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  if {$net eq "NULL"} {
    return "$pin open"
  }
  if {[$iterm isOutputSignal]} {
    set loads [lmap load [loads_of $net] {plain [pin_name $load]}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [$bterm getName]
      }
    }
    set shown [join [lrange $loads 0 3] ", "]
    if {[llength $loads] > 4} {
      append shown ", [expr {[llength $loads] - 4}] more"
    }
    if {$shown eq ""} {
      set shown "no load"
    }
    return "$pin -> [plain [$net getName]] ($shown)"
  }
  return "$pin <- [plain [$net getName]] ([plain [join [drivers_of $net] {, }]])"
}

proc connections {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend found [connection $iterm]
    }
  }
  return "[plain [$inst getName]] ([[$inst getMaster] getName]): [join $found {, }]"
}

# Follow a net back through buffers to the pin or port that drives it
proc source_of {net} {
  if {$net eq "NULL"} {
    return "no net"
  }
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    if {[llength $drivers] != 1} {
      return "[llength $drivers] drivers on [$net getName]"
    }
    set inst [[lindex $drivers 0] getInst]
    if {![is_buffer $inst]} {
      return [pin_name [lindex $drivers 0]]
    }
    set net [[$inst findITerm A] getNet]
  }
  return "an open buffer input or a buffer loop"
}

# Follow a net forward through buffers to the pins and ports that it ends on
proc sinks_of {net {depth 0}} {
  set found {}
  if {$depth > 32} {
    return [list "a buffer loop at [$net getName]"]
  }
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [[$inst findITerm X] getNet] ne "NULL"} {
      lappend found {*}[sinks_of [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } else {
      lappend found [pin_name $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found "port [$bterm getName]"
    }
  }
  return $found
}

proc is_scan_flop_pin {name pin} {
  set split [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$split - 1}]]]
  return [expr {$inst ne "NULL" && [string range $name [expr {$split + 1}] end] eq $pin
    && [string match sg13g2_sdf* [[$inst getMaster] getName]]}]
}

proc clocks_of {inst} {
  set pin [get_pins -quiet [$inst getName]/CLK]
  if {$pin eq ""} {
    return {}
  }
  return [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
}

proc open_inputs {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      fail "[$inst getName] is used and its [[$iterm getMTerm] getName] is open"
    }
  }
}

# Report a failure, and a finding unless the self-test runs the check quietly
set failures {}
set quiet 0
proc fail {message} {
  lappend ::failures $message
  if {!$::quiet} {
    say "FAIL $message"
  }
}

proc note {message} {
  if {!$::quiet} {
    say $message
  }
}

# Run every rule on the block as it is now, and return the list of failures
proc check_block {} {
  global block roles gate_ties gate_outputs tie_drivers group_count leaf_reach tie_load_limit share_limits \
    block_size spare_places spare_reach revision
  set ::failures {}
  set ::used_spares {}
  set ::spare_gates [dict create]

  # Find the spares by name
  set groups [dict create]
  set spare_area 0.0
  set spare_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
      continue
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    incr spare_cells
    if {![regexp {^spare_g([0-9]{2})_([a-z0-9_]+)$} $name -> number role] || ![dict exists $roles $role]} {
      fail "$name is no cell of the group table"
      continue
    }
    if {[scan $number %d] >= $group_count} {
      fail "$name lies outside groups 00 to [expr {$group_count - 1}]"
      continue
    }
    dict set groups $number $role $inst
  }
  note "$spare_cells spare cells in [dict size $groups] groups"
  if {[dict size $groups] != $group_count} {
    fail "[dict size $groups] groups, $group_count planned"
  }

  # Hold each group to the table, its block and a planned place
  set places [dict create]
  set planned [dict get $spare_places $revision]
  set taken [dict create]
  foreach number [lsort [dict keys $groups]] {
    set cells [dict get $groups $number]
    foreach {role cell} $roles {
      if {![dict exists $cells $role]} {
        fail "g$number lacks spare_g${number}_$role ($cell)"
      } elseif {[[[dict get $cells $role] getMaster] getName] ne $cell} {
        fail "spare_g${number}_$role is a [[[dict get $cells $role] getMaster] getName], not a $cell"
      }
    }
    set bounds {}
    set flop_rows {}
    set gate_rows {}
    dict for {role inst} $cells {
      set cell_box [$inst getBBox]
      if {$bounds eq ""} {
        set bounds [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax]]
      }
      lassign $bounds x_low y_low x_high y_high
      set bounds [list [expr {min($x_low, [$cell_box xMin])}] [expr {min($y_low, [$cell_box yMin])}] \
        [expr {max($x_high, [$cell_box xMax])}] [expr {max($y_high, [$cell_box yMax])}]]
      if {[string match flop_* $role]} {
        lappend flop_rows [[$inst getBBox] yMin]
      } else {
        lappend gate_rows [[$inst getBBox] yMin]
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        fail "spare_g${number}_$role is [$inst getPlacementStatus], not FIRM"
      }
    }
    lassign $bounds x_low y_low x_high y_high
    set x [microns [expr {($x_low + $x_high) / 2.0}]]
    set y [microns [expr {($y_low + $y_high) / 2.0}]]
    set span_x [microns [expr {$x_high - $x_low}]]
    set span_y [microns [expr {$y_high - $y_low}]]
    dict set places $number [list $x $y]
    lassign $block_size width height
    if {abs($span_x - $width) > 0.005 || abs($span_y - $height) > 0.005
        || [llength [lsort -unique $flop_rows]] != 1 || [llength [lsort -unique $gate_rows]] != 1
        || [lsort -unique $flop_rows] eq [lsort -unique $gate_rows]} {
      fail [format "g%s spans %.2f x %.2f um, not a %.2f x %.2f um block with the flops in one row, the gates in the\
        other" $number $span_x $span_y $width $height]
    }
    set match ""
    set index 0
    foreach place $planned {
      lassign $place planned_x planned_y
      if {abs($planned_x - $x) < 0.005 && abs($planned_y - $y) < 0.005} {
        set match $index
      }
      incr index
    }
    if {$match eq ""} {
      fail [format "g%s stands at (%.2f, %.2f), at no place of flow/settings.tcl" $number $x $y]
    } elseif {[dict exists $taken $match]} {
      fail [format "g%s and g%s stand at one place (%.2f, %.2f)" [dict get $taken $match] $number $x $y]
    } else {
      dict set taken $match $number
    }
  }

  # Tie nets: driven by their tie cell, dont_touch, within the fanout limit
  foreach number [lsort [dict keys $groups]] {
    dict for {tie driver} $tie_drivers {
      set name spare_g${number}_$tie
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "$name does not exist"
        continue
      }
      lassign $driver role pin
      set drivers [drivers_of $net]
      if {$drivers ne [list spare_g${number}_$role/$pin]} {
        set shown [expr {[llength $drivers] ? [plain [join $drivers {, }]] : "nothing"}]
        fail "$name is driven by $shown, not by spare_g${number}_$role/$pin"
      }
      if {![$net isDoNotTouch]} {
        fail "$name lacks dont_touch"
      }
      set loads [llength [loads_of $net]]
      if {$loads > $tie_load_limit} {
        fail "$name has $loads loads, over $tie_load_limit"
      }
    }
  }

  # Gates and tie cells
  set unused_gates 0
  foreach number [lsort [dict keys $groups]] {
    set cells [dict get $groups $number]
    foreach role {tiehi tielo_0 tielo_1} {
      if {[dict exists $cells $role] && ![[dict get $cells $role] isDoNotTouch]} {
        fail "spare_g${number}_$role lacks dont_touch"
      }
    }
    dict for {role ties} $gate_ties {
      if {![dict exists $cells $role]} {
        continue
      }
      set inst [dict get $cells $role]
      set name [$inst getName]
      set output [$inst findITerm [dict get $gate_outputs $role]]
      if {$output eq "NULL"} {
        continue
      }
      # A used gate must take an input off the ties, since one with every input tied only drives a constant
      set output_net [$output getNet]
      if {$output_net ne "NULL"} {
        set live 0
        dict for {pin tie} $ties {
          set net [[$inst findITerm $pin] getNet]
          if {$net ne "NULL" && ![regexp {^spare_g[0-9]{2}_(high|low_[01])$} [$net getName]]} {
            set live 1
          }
        }
        lappend ::used_spares [connections $inst]
        open_inputs $inst
        if {!$live} {
          fail "$name drives [plain [$output_net getName]] with every input still on a tie net"
        }
        if {[llength [drivers_of $output_net]] > 1} {
          fail "$name drives [plain [$output_net getName]] with [plain [join [drivers_of $output_net] {, }]]"
        }
        continue
      }
      incr unused_gates
      if {![$inst isDoNotTouch]} {
        fail "$name is unused and lacks dont_touch"
      }
      dict for {pin tie} $ties {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_g${number}_$tie"} {
          fail "$name is unused and its $pin is on [net_name $net], not on spare_g${number}_$tie"
        }
      }
    }
  }

  # Flip-flops: used once D leaves the tie-low net
  set ::unused_flops [dict create]
  set group_clocks [dict create]
  set leaves {}
  foreach number [lsort [dict keys $groups]] {
    set cells [dict get $groups $number]
    set clock_nets {}
    set clocks {}
    foreach role {flop_0 flop_1} {
      if {![dict exists $cells $role]} {
        continue
      }
      set inst [dict get $cells $role]
      set name [$inst getName]
      lappend clock_nets [[$inst findITerm CLK] getNet]
      lappend clocks {*}[clocks_of $inst]
      set data [[$inst findITerm D] getNet]
      if {$data eq "NULL"} {
        fail "$name has no net on D"
        dict set ::unused_flops $name 1
        continue
      }
      if {[$data getName] ne "spare_g${number}_low_0"} {
        lappend ::used_spares [connections $inst]
        open_inputs $inst
        continue
      }
      dict set ::unused_flops $name 1

      # An unused flop sits on its chain, scan_en and the tie-high net alone
      set reset [[$inst findITerm RESET_B] getNet]
      if {$reset eq "NULL" || [$reset getName] ne "spare_g${number}_high"} {
        fail "$name is unused and its RESET_B is on [net_name $reset], not on spare_g${number}_high"
      }
      set enable [source_of [[$inst findITerm SCE] getNet]]
      if {$enable ne "port scan_en"} {
        fail "$name is unused and its SCE comes from [plain $enable], not from scan_en"
      }
      set scan_source [source_of [[$inst findITerm SCD] getNet]]
      if {![is_scan_flop_pin $scan_source Q] && ![regexp {^scan_in_gate_[0-9]+/X$} $scan_source]} {
        fail "$name is unused and its SCD comes from [plain $scan_source], not from a chain"
      }
      set output [[$inst findITerm Q] getNet]
      set sinks [expr {$output eq "NULL" ? {} : [sinks_of $output]}]
      if {[llength $sinks] != 1 || (![is_scan_flop_pin [lindex $sinks 0] SCD]
          && ![regexp {^scan_out_gate_[0-9]+/A$} [lindex $sinks 0]])} {
        set shown [expr {[llength $sinks] ? [plain [join $sinks {, }]] : "nothing"}]
        fail "$name is unused and its Q drives $shown, not its chain alone"
      }
    }

    # Both flops on the pair's own clock gate near the group
    set leaf [lindex $clock_nets 0]
    set one_net [expr {[llength $clock_nets] == 2 && $leaf ne "NULL" && [lindex $clock_nets 1] eq $leaf}]
    set driver [expr {$one_net ? [$leaf getFirstOutput] : "NULL"}]
    set gate_name clock_gate_spare_g$number
    set gated [expr {$driver ne "NULL" && [[$driver getInst] getName] eq $gate_name}]

    # The gate stops the clock of an unused pair in the functional mode, so the group takes the clock at its CLK pin
    if {$gated} {
      lappend clocks {*}[clocks_of [$driver getInst]]
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
      fail "g$number's flops are clocked by [expr {[llength $clocks] ? [join $clocks { and }] : {no clock}}]"
    } else {
      dict set group_clocks $number $clocks
    }
    lassign [dict get $places $number] x y
    if {!$one_net} {
      set shown [lmap net $clock_nets {expr {$net eq "NULL" ? "no net" : "[plain [$net getName]] from\
        [plain [join [drivers_of $net] {, }]]"}}]
      fail "g$number's flops are not on one clock net but on [join $shown { and }]"
      continue
    }
    if {$driver eq "NULL"} {
      fail "g$number's clock net [plain [$leaf getName]] is driven by [plain [join [drivers_of $leaf] {, }]], not by\
        a clock gate"
      continue
    }
    set gate [$driver getInst]
    lassign [centre [$gate getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    set loads [llength [loads_of $leaf]]
    lappend leaves [format "g%s (%.2f, %.2f) %s: clock %s (%s) %.1f um away, %d loads" $number $x $y $clocks \
      [$gate getName] [[$gate getMaster] getName] $distance $loads]
    if {$distance > $leaf_reach} {
      fail [format "g%s's clock %s lies %.1f um from the group, over %.0f um" $number [$gate getName] $distance \
        $leaf_reach]
    }
    if {!$gated || ![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} {
      fail "g$number's flops hang on [$gate getName] ([[$gate getMaster] getName]), not on $gate_name"
      continue
    }
    dict set ::spare_gates $gate_name $gate
    if {$loads != 2} {
      fail "$gate_name drives $loads pins, not the pair's two clock pins alone"
    }
    if {[odb::dbStringProperty_find $gate copy_of] ne "NULL"} {
      fail "$gate_name carries copy_of, which marks a copy of a design clock gate"
    }
    set enable [source_of [[$gate findITerm SCE] getNet]]
    if {$enable ne "port scan_en"} {
      fail "$gate_name's SCE comes from [plain $enable], not from scan_en"
    }

    # GATE follows scan_mode while the pair is unused, and sits on the tie-high net once a flop is taken
    set mode [[$gate findITerm GATE] getNet]
    set used_flops {}
    foreach role {flop_0 flop_1} {
      if {[dict exists $cells $role] && ![dict exists $::unused_flops spare_g${number}_$role]} {
        lappend used_flops spare_g${number}_$role
      }
    }
    if {[llength $used_flops]} {
      if {$mode eq "NULL" || [$mode getName] ne "spare_g${number}_high"} {
        fail "$gate_name's GATE is on [net_name $mode], not on spare_g${number}_high, with [join $used_flops { and }]\
          used"
      }
    } elseif {[source_of $mode] ne "port scan_mode"} {
      fail "$gate_name's GATE is on [net_name $mode] from [plain [source_of $mode]], not on scan_mode, with both\
        flops unused"
    }
  }
  foreach line $leaves {
    note $line
  }

  # Spare clock gates: one per group, none astray. They are tree cells and stay out of the spare share.
  set gate_area 0.0
  set gate_count 0
  foreach inst [$block getInsts] {
    if {![string match clock_gate_spare_* [$inst getName]]} {
      continue
    }
    incr gate_count
    set master [$inst getMaster]
    set gate_area [expr {$gate_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    if {![dict exists $::spare_gates [$inst getName]]} {
      fail "[$inst getName] clocks no spare pair"
    }
  }
  note [format "%d spare clock gates of %.1f um2, %d of them on a pair" $gate_count $gate_area \
    [dict size $::spare_gates]]
  note "[dict size $::unused_flops] unused flops, $unused_gates unused gates, [llength $::used_spares] used spares"
  foreach line $::used_spares {
    note "used: $line"
  }

  # Groups by clock
  set clock_groups [dict create]
  dict for {number clock} $group_clocks {
    dict lappend clock_groups $clock $number
  }
  set counts {}
  foreach clock [lsort [dict keys $clock_groups]] {
    lappend counts "[llength [dict get $clock_groups $clock]] $clock"
  }
  note "[dict size $group_clocks] groups with a clock: [expr {[llength $counts] ? [join $counts {, }] : {none}}]"

  # Every register within reach of a group of its clock
  set registers 0
  set far [dict create]
  set farthest [dict create]
  set unclocked {}
  set clock_registers [dict create]
  set ::register_places {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [dict exists $::unused_flops [$inst getName]]} {
      continue
    }
    incr registers
    set name [plain [$inst getName]]
    set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {![llength $clocks]} {
      lappend unclocked $name
      continue
    }
    lassign [centre [$inst getBBox]] x y
    lappend ::register_places [list $inst $x $y $clocks]
    foreach clock $clocks {
      dict incr clock_registers $clock
      set nearest ""
      set distance 1e9
      if {[dict exists $clock_groups $clock]} {
        foreach number [dict get $clock_groups $clock] {
          lassign [dict get $places $number] group_x group_y
          set length [expr {abs($x - $group_x) + abs($y - $group_y)}]
          if {$length < $distance} {
            set distance $length
            set nearest $number
          }
        }
      }
      if {![dict exists $farthest $clock] || $distance > [lindex [dict get $farthest $clock] 0]} {
        dict set farthest $clock [list $distance $name $nearest]
      }
      if {$distance > $spare_reach} {
        dict lappend far $clock [list $distance $name $nearest]
      }
    }
  }
  if {[llength $unclocked]} {
    fail "[llength $unclocked] registers have no clock: [join [lrange $unclocked 0 4] {, }]"
  }
  if {$registers == 0} {
    fail "the layout holds no register"
  }
  note "$registers registers, unused spare flops aside"
  foreach clock [lsort [dict keys $farthest]] {
    lassign [dict get $farthest $clock] distance name nearest
    set count [dict get $clock_registers $clock]
    if {$nearest eq ""} {
      note "$clock: $count registers, no group"
    } else {
      lassign [dict get $places $nearest] group_x group_y
      note [format "%s: %d registers, %d groups, the farthest register %s %.2f um from g%s at (%.2f, %.2f)" $clock \
        $count [llength [dict get $clock_groups $clock]] $name $distance $nearest $group_x $group_y]
    }
  }
  dict for {clock entries} $far {
    if {![dict exists $clock_groups $clock]} {
      fail "no group runs on $clock, so none of its [llength $entries] registers is within reach"
      continue
    }
    set entries [lsort -real -decreasing -index 0 $entries]
    foreach entry [lrange $entries 0 19] {
      lassign $entry distance name nearest
      fail [format "%s lies %.2f um from the nearest %s group, g%s, over %.0f um" $name $distance $clock $nearest \
        $spare_reach]
    }
    if {[llength $entries] > 20} {
      fail [format "%d more %s registers lie over %.0f um from every %s group" [expr {[llength $entries] - 20}] $clock \
        $spare_reach $clock]
    }
  }

  # Spares' share of the standard-cell area, fill and SRAMs apart
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_SPACER BLOCK}} {
      set total [expr {$total + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
  }
  set share [expr {$total > 0 ? $spare_area / $total : 0.0}]
  lassign $share_limits low high
  set line [format "%d spare cells of %.1f um2, %.2f%% of %.1f um2 of standard cells" $spare_cells $spare_area \
    [expr {100.0 * $share}] $total]
  if {$share < $low || $share > $high} {
    fail [format "%s, outside %.0f%% to %.0f%%" $line [expr {100 * $low}] [expr {100 * $high}]]
  } else {
    note $line
  }
  set ::spare_groups $groups
  set ::group_places $places
  set ::group_clocks $group_clocks
  return $::failures
}

if {![info exists ::env(SELF_TEST)]} {
  set found [check_block]
  if {[llength $found]} {
    say "FAIL, [llength $found] problems"
    exit 1
  }
  say "PASS"
  exit 0
}

# Damage the layout in memory, one fault at a time, and expect each fault to be named
say "self-test: the layout as it is"
set baseline [check_block]
set places $group_places
set missed 0
set expectations 0

# Run the check quietly and return the failures that the unchanged layout does not have
proc new_failures {} {
  set ::quiet 1
  set found [check_block]
  set ::quiet 0
  set added {}
  foreach message $found {
    if {$message ni $::baseline} {
      lappend added $message
    }
  }
  return $added
}

proc expect_failure {label patterns} {
  set added [new_failures]
  incr ::expectations [llength $patterns]
  foreach message $added {
    say "self-test: $label: FAIL $message"
  }
  foreach pattern $patterns {
    if {[lsearch -glob $added $pattern] >= 0} {
      say "self-test: $label: caught $pattern"
    } else {
      say "self-test: $label: MISSED $pattern"
      incr ::missed
    }
  }
}

# Lift dont_touch from a few objects while a script edits them, since OpenDB refuses to connect or disconnect a
# pin of a dont_touch instance or on a dont_touch net
proc with_touch_lifted {objects script} {
  set marks [lmap object $objects {$object isDoNotTouch}]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $objects mark $marks {
    $object setDoNotTouch $mark
  }
}

proc spare {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    say "self-test: FAIL $name does not exist, so the faults cannot be planted"
    exit 1
  }
  return $inst
}

# Take whole groups whose cells are all unused
set whole {}
foreach number [lsort [dict keys $spare_groups]] {
  set cells [dict get $spare_groups $number]
  if {[dict size $cells] == [dict size $roles] && [dict exists $group_clocks $number]
      && [dict exists $unused_flops spare_g${number}_flop_0] && [dict exists $unused_flops spare_g${number}_flop_1]
      && [[[dict get $cells nor] findITerm Y] getNet] eq "NULL"
      && [[[dict get $cells inv_0] findITerm Y] getNet] eq "NULL"} {
    lappend whole $number
  }
}
if {![llength $whole]} {
  say "self-test: FAIL no group is whole and unused, so the faults cannot be planted"
  exit 1
}

# Find the move of 200 um that leaves the most registers out of reach, among registers that one group alone reaches
set alone [dict create]
foreach entry $register_places {
  lassign $entry inst x y clocks
  foreach clock $clocks {
    set reaching {}
    dict for {number group_clock} $group_clocks {
      lassign [dict get $places $number] group_x group_y
      if {$group_clock eq $clock && abs($x - $group_x) + abs($y - $group_y) <= $spare_reach} {
        lappend reaching $number
      }
    }
    if {[llength $reaching] == 1} {
      dict lappend alone [lindex $reaching 0] [list $x $y]
    }
  }
}
set best [list 0 [lindex $whole 0] 200 0]
dict for {number points} $alone {
  lassign [dict get $places $number] group_x group_y
  foreach {move_x move_y} {200 0 -200 0 0 200 0 -200} {
    set count 0
    foreach point $points {
      lassign $point x y
      if {abs($x - $group_x - $move_x) + abs($y - $group_y - $move_y) > $spare_reach} {
        incr count
      }
    }
    if {$count > [lindex $best 0]} {
      set best [list $count $number $move_x $move_y]
    }
  }
}
lassign $best count moved move_x move_y

# Move the cells of one group, which OpenDB allows only while they are not FIRM
proc move_group {number move_x move_y} {
  foreach inst [dict values [dict get $::spare_groups $number]] {
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [um $move_x]}] [expr {$y + [um $move_y]}]
    $inst setPlacementStatus $status
  }
}

# Move one group by 200 um
say [format "self-test: moving g%s by (%d, %d) um, which leaves %d registers out of reach" $moved $move_x $move_y \
  $count]
move_group $moved $move_x $move_y
set patterns [list "g$moved stands at *, at no place of flow/settings.tcl"]
if {$count} {
  lappend patterns "* lies * um from the nearest * group, *, over * um"
}
expect_failure "a group moved by 200 um" $patterns
move_group $moved [expr {-$move_x}] [expr {-$move_y}]

# Cut one tie
set number [lindex $whole 0]
set gate [spare spare_g${number}_nand]
set tie [[ord::get_db_block] findNet spare_g${number}_high]
say "self-test: cutting spare_g${number}_nand/B from spare_g${number}_high"
with_touch_lifted [list $gate $tie] {
  [$gate findITerm B] disconnect
}
expect_failure "a tie cut" [list "spare_g${number}_nand is unused and its B is on no net, not on spare_g${number}_high"]
with_touch_lifted [list $gate $tie] {
  [$gate findITerm B] connect $tie
}

# Connect one gate output
set gate [spare spare_g${number}_nor]
say "self-test: connecting spare_g${number}_nor/Y to a new net"
set net [odb::dbNet_create [ord::get_db_block] spare_g${number}_nor_self_test]
with_touch_lifted [list $gate] {
  [$gate findITerm Y] connect $net
}
expect_failure "a gate output connected" \
  [list "spare_g${number}_nor drives spare_g${number}_nor_self_test with every input still on a tie net"]
with_touch_lifted [list $gate] {
  [$gate findITerm Y] disconnect
}
odb::dbNet_destroy $net

# Put mux_1's A1 back on the tie-high net
set gate [spare spare_g${number}_mux_1]
set high [[ord::get_db_block] findNet spare_g${number}_high]
set low [[ord::get_db_block] findNet spare_g${number}_low_1]
say "self-test: moving spare_g${number}_mux_1/A1 to spare_g${number}_high"
with_touch_lifted [list $gate $high $low] {
  [$gate findITerm A1] disconnect
  [$gate findITerm A1] connect $high
}
expect_failure "mux_1's A1 on the tie-high net" \
  [list "spare_g${number}_mux_1 is unused and its A1 is on spare_g${number}_high, not on spare_g${number}_low_1"]
with_touch_lifted [list $gate $high $low] {
  [$gate findITerm A1] disconnect
  [$gate findITerm A1] connect $low
}

# Move an unused pair's clock gate off scan_mode onto a tie-low net, which stops the pair in every mode
set clock_gate [spare clock_gate_spare_g$number]
set mode [[$clock_gate findITerm GATE] getNet]
say "self-test: moving clock_gate_spare_g$number/GATE from [net_name $mode] to spare_g${number}_low_1"
with_touch_lifted [list $clock_gate $mode $low] {
  [$clock_gate findITerm GATE] disconnect
  [$clock_gate findITerm GATE] connect $low
}
expect_failure "a clock gate on a tie-low net" \
  [list "clock_gate_spare_g${number}'s GATE is on spare_g${number}_low_1 *, not on scan_mode, with both flops unused"]
with_touch_lifted [list $clock_gate $mode $low] {
  [$clock_gate findITerm GATE] disconnect
  [$clock_gate findITerm GATE] connect $mode
}

# Take a flop into use: D from the nearest register of its clock, Q into the group's inverter
set number ""
foreach candidate $whole {
  if {[dict get $group_clocks $candidate] eq "fabric_clk"} {
    set number $candidate
    break
  }
}
if {$number eq ""} {
  set number [lindex $whole 0]
}
set clock [dict get $group_clocks $number]
lassign [dict get $places $number] group_x group_y
set source ""
set nearest 1e9
foreach entry $register_places {
  lassign $entry inst x y clocks
  set distance [expr {abs($x - $group_x) + abs($y - $group_y)}]
  if {$clock in $clocks && ![string match spare_* [$inst getName]] && [[$inst findITerm Q] getNet] ne "NULL"
      && $distance < $nearest} {
    set source $inst
    set nearest $distance
  }
}
if {$source eq ""} {
  say "self-test: FAIL no $clock register to feed spare_g${number}_flop_0"
  exit 1
}
set flop [spare spare_g${number}_flop_0]
set inverter [spare spare_g${number}_inv_0]
set clock_gate [spare clock_gate_spare_g$number]
set low [[ord::get_db_block] findNet spare_g${number}_low_0]
set high [[ord::get_db_block] findNet spare_g${number}_high]
set mode [[$clock_gate findITerm GATE] getNet]
set data [[$source findITerm Q] getNet]
set reset [[$source findITerm RESET_B] getNet]
set flop_output [[$flop findITerm Q] getNet]
if {$reset eq "NULL"} {
  say "self-test: FAIL [plain [$source getName]] has no reset net for spare_g${number}_flop_0"
  exit 1
}
say [format "self-test: feeding spare_g%s_flop_0/D from %s/Q (%.1f um away) and its RESET_B from that register's\
  reset, and its Q into spare_g%s_inv_0/A" $number [plain [$source getName]] $nearest $number]
set net [odb::dbNet_create [ord::get_db_block] spare_g${number}_inv_0_self_test]
with_touch_lifted [list $inverter $low $high] {
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $data
  [$flop findITerm RESET_B] disconnect
  [$flop findITerm RESET_B] connect $reset
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $flop_output
  [$inverter findITerm Y] connect $net
}
expect_failure "a used flop behind a gate on scan_mode" \
  [list "clock_gate_spare_g${number}'s GATE is on *, not on spare_g${number}_high, with spare_g${number}_flop_0 used"]

# Open the gate for the used flop, as a change must
say "self-test: moving clock_gate_spare_g$number/GATE to spare_g${number}_high"
with_touch_lifted [list $clock_gate $mode $high] {
  [$clock_gate findITerm GATE] disconnect
  [$clock_gate findITerm GATE] connect $high
}
set added [new_failures]
foreach message $added {
  say "self-test: a used flop: FAIL $message"
}
foreach line $used_spares {
  say "self-test: a used flop: used $line"
}
set listed [expr {[lsearch -glob $used_spares "spare_g${number}_flop_0 *"] >= 0
  && [lsearch -glob $used_spares "spare_g${number}_inv_0 *"] >= 0}]
incr expectations
if {[llength $failures] == 0 && $listed} {
  say "self-test: a used flop: passed, with spare_g${number}_flop_0 and spare_g${number}_inv_0 listed as used"
} else {
  say "self-test: a used flop: MISSED, the copy fails [llength $failures] rules, [llength $added] of them new, and the\
    flop and inverter are [expr {$listed ? {} : {not }}]listed as used"
  incr missed
}
with_touch_lifted [list $clock_gate $inverter $low $high $mode] {
  [$clock_gate findITerm GATE] disconnect
  [$clock_gate findITerm GATE] connect $mode
  [$inverter findITerm Y] disconnect
  [$inverter findITerm A] disconnect
  [$inverter findITerm A] connect $low
  [$flop findITerm RESET_B] disconnect
  [$flop findITerm RESET_B] connect $high
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $low
}
odb::dbNet_destroy $net

# Check that the layout is whole again
incr expectations
if {[llength [new_failures]]} {
  say "self-test: MISSED, the faults were not all undone"
  incr missed
}

if {$missed} {
  say "self-test: FAIL, $missed of $expectations expectations not met"
  exit 1
}
say "self-test: PASS, every fault failed and the used flop passed, $expectations expectations met"
