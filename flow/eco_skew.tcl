# Palette-EP ECO: the fabric_clk register skew and the antenna figures that the ECO counts, the leaf sizing that
# trims the skew in a round, and the sink pins that a round buffers for the antenna rule

# The plan's register skew target is 0.40 ns at the slow corner (specification, clock tree targets), judged by the
# clock report on sign-off's extraction. Run 54's revision A read 0.405 ns in the flow's measure at global route
# and 0.438 ns in that report, and no stage acted on it. The ECO counts a miss where its own extracted measure is
# over eco_skew_limit, and a round sizes leaves until the skew is within eco_skew_target, both below the plan's
# figure to leave room for the round's own routing.
set eco_skew_clock fabric_clk
set eco_skew_limit 0.37
set eco_skew_target 0.34
set eco_skew_passes 6
# A sink pin that breaks the antenna rule in a round's input gets this buffer, whose input gate area is 0.73 um2
set eco_antenna_buffer sg13g2_buf_8

# The register clock pins of a clock, SRAM clock pins and unused spare flops aside, as in the clock report. A spare
# flop is unused while its D input is on its group's low tie net.
proc skew_registers {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^spare_g([0-9]+)_flop_[0-9]+$} [$inst getName] -> group]} {
      set data [$inst findITerm D]
      if {$data ne "NULL" && [$data getNet] ne "NULL" && [[$data getNet] getName] eq "spare_g${group}_low_0"} {
        continue
      }
    }
    lappend pins $pin
  }
  if {![llength $pins]} {
    error "eco_skew: clock $clock reaches no register"
  }
  return $pins
}

# The latest arrival of each register clock pin, in ns, as a dict by pin name
proc skew_arrivals {pins} {
  set arrivals [dict create]
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "eco_skew: no arrival at [get_full_name $pin]"
    }
    dict set arrivals [get_full_name $pin] $arrival
  }
  return $arrivals
}

# The earliest and latest arrival over the registers, in ns
proc register_skew {clock} {
  set values [dict values [skew_arrivals [skew_registers $clock]]]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# The net antenna violators of the loaded layout
proc antenna_nets {} {
  return [check_antennas]
}

# Size the leaves of the clock, one size of the list a pass, until the register skew is within the target: each
# leaf with a register later than the earliest by more than the target one size up, and each leaf with a register
# earlier than the latest by more than the target one size down, kept only where its registers' clock slew stays
# within the slew limit. A leaf is a buffer of the size list that drives a register clock pin. A resized cell loses
# the parasitics of its nets in the timer (a trial on run 54's global route moved the earliest register 0.14 ns
# earlier after three leaves were sized), so the caller's refresh script restores them after each pass's edits and
# again after the reverts. A late leaf already at the largest size is late for the slew at its input, so the buffer
# that drives it goes one size up instead, where it is a buffer of the size list and no leaf on its net has an
# early register (run 59's revision A: clkbuf_free_b2, an sg13g2_buf_8 on 0.30 pF of wire to two leaves and six
# spare clock gates, gave its leaves 0.25 ns edges, and their registers stayed 65 ps behind all others with both
# leaves at sg13g2_buf_16). Returns the number of leaves and drivers resized.
proc trim_clock_skew {clock target sizes slew_limit passes refresh} {
  set block [ord::get_db_block]
  set pins [skew_registers $clock]
  set resized [dict create]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set arrivals [skew_arrivals $pins]
    set values [dict values $arrivals]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts [format "eco_skew: pass %d, %s register skew %.3f ns (%.3f to %.3f)" $pass $clock \
      [expr {$latest - $earliest}] $earliest $latest]
    if {$latest - $earliest <= $target} {
      break
    }

    # The leaves with registers outside the window on either side
    set late [dict create]
    set early [dict create]
    set leaf_nets [dict create]
    dict for {name arrival} $arrivals {
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set leaf [$driver getInst]
      if {[lsearch -exact $sizes [[$leaf getMaster] getName]] < 0} {
        continue
      }
      dict set leaf_nets [$leaf getName] $net
      if {$arrival > $earliest + $target} {
        dict set late [$leaf getName] 1
      }
      if {$arrival < $latest - $target} {
        dict set early [$leaf getName] 1
      }
    }

    # Size the late leaves up and the early ones down, a leaf on both sides staying as it is
    set changed {}
    set lowered {}
    foreach leaf_name [dict keys $late] {
      set master [[[$block findInst $leaf_name] getMaster] getName]
      set size [lsearch -exact $sizes $master]
      if {$size < [llength $sizes] - 1 && ![dict exists $early $leaf_name]} {
        if {![replace_cell $leaf_name [lindex $sizes [expr {$size + 1}]]]} {
          error "eco_skew: cannot size $leaf_name up"
        }
        lappend changed $leaf_name
      } elseif {$size == [llength $sizes] - 1 && ![dict exists $early $leaf_name]} {
        set parent [late_leaf_driver [$block findInst $leaf_name] $sizes $early]
        if {$parent ne "" && [lsearch -exact $changed $parent] < 0} {
          set parent_size [lsearch -exact $sizes [[[$block findInst $parent] getMaster] getName]]
          if {![replace_cell $parent [lindex $sizes [expr {$parent_size + 1}]]]} {
            error "eco_skew: cannot size $parent up"
          }
          lappend changed $parent
        }
      }
    }
    foreach leaf_name [dict keys $early] {
      set master [[[$block findInst $leaf_name] getMaster] getName]
      set size [lsearch -exact $sizes $master]
      if {$size >= 1 && ![dict exists $late $leaf_name]} {
        if {![replace_cell $leaf_name [lindex $sizes [expr {$size - 1}]]]} {
          error "eco_skew: cannot size $leaf_name down"
        }
        lappend changed $leaf_name
        lappend lowered $leaf_name $master
      }
    }
    if {![llength $changed]} {
      puts "eco_skew: pass $pass finds no leaf to size"
      break
    }
    uplevel 1 $refresh

    # Put back each leaf sized down whose registers' clock slew went over the limit
    set reverted 0
    foreach {leaf_name master} $lowered {
      set leaf [$block findInst $leaf_name]
      set slew 0.0
      foreach iterm [[dict get $leaf_nets $leaf_name] getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $leaf || ![$iterm isInputSignal] || [is_antenna_diode $inst]} {
          continue
        }
        set slew [expr {max($slew, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max])}]
      }
      if {$slew > $slew_limit} {
        replace_cell $leaf_name $master
        set changed [lsearch -all -inline -exact -not $changed $leaf_name]
        incr reverted
      }
    }
    if {$reverted} {
      uplevel 1 $refresh
    }
    foreach leaf_name $changed {
      dict set resized $leaf_name 1
    }
    puts "eco_skew: pass $pass sized [expr {[llength $changed] - [llength $lowered] / 2 + $reverted}] leaves or drivers up and\
      [expr {[llength $lowered] / 2 - $reverted}] down, $reverted put back for their slew"
  }
  return [dict size $resized]
}

# The buffer that drives a leaf's input net, by name, where it is a buffer of the size list below the largest size
# and no load on its net is a leaf with an early register; else an empty string
proc late_leaf_driver {leaf sizes early} {
  set input [buffer_input_net $leaf]
  if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
    return ""
  }
  set parent [[$input getFirstOutput] getInst]
  set size [lsearch -exact $sizes [[$parent getMaster] getName]]
  if {$size < 0 || $size >= [llength $sizes] - 1} {
    return ""
  }
  foreach iterm [$input getITerms] {
    if {[dict exists $early [[$iterm getInst] getName]]} {
      return ""
    }
  }
  return [$parent getName]
}

# The sink pins that break the antenna rule, read from check_antennas' report
proc antenna_violating_pins {report} {
  check_antennas -report_file $report
  set pins {}
  set pin ""
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*Net:} $line]} {
      set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
      set pin $name
    } elseif {[string match *VIOLATED* $line]} {
      if {$pin eq ""} {
        error "eco_skew: a violation before any pin in $report: $line"
      }
      if {[lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  close $handle
  return $pins
}
