# Palette-EP timing model

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

# Keep the larger or smaller of two figures under one key
proc keep {figures_name key side value} {
  upvar 1 $figures_name figures
  if {![dict exists $figures {*}$key]} {
    dict set figures {*}$key $value
  } elseif {$side eq "max" ? $value > [dict get $figures {*}$key] : $value < [dict get $figures {*}$key]} {
    dict set figures {*}$key $value
  }
}

# Read the worst timed path end on a register of a path search, one for each capture clock, as a list of dicts.
# Path delays share one path group across clocks, so each clock is searched on its own. Twenty ends are read,
# because a reset port's paths through to an output can hide its registers, and they are read at once, because
# the next search frees them.
proc clock_ends {clocks outputs side arguments} {
  set ends {}
  foreach clock $clocks {
    set worst ""
    set count 0
    foreach end [find_timing_paths {*}$arguments -to [get_clocks $clock] -path_delay $side \
      -group_path_count 20 -endpoint_path_count 1] {
      incr count
      if {[$end is_unconstrained] || [$end is_output_delay] || [get_full_name [$end pin]] in $outputs} {
        continue
      }
      if {$worst ne "" && [$end slack] >= [dict get $worst slack]} {
        continue
      }
      set path [$end path]
      set kind [expr {[$end is_path_delay] ? "path_delay" : ([$end is_check] || [$end is_gated_clock]) ? "check"
        : "other"}]
      set worst [dict create pin [get_full_name [$end pin]] kind $kind clock [get_name [$end target_clk]] \
        edge [[$end target_clk_edge] transition] data [expr {[$path arrival] - [[$path start_path] arrival]}] \
        margin [$end margin] latency [$end target_clk_delay] slack [$end slack]]
    }
    if {$worst eq "" && $count >= 20} {
      error "handoff: twenty paths through to outputs hide the registers of $arguments"
    }
    if {$worst ne ""} {
      lappend ends $worst
    }
  }
  return $ends
}

proc format_values {values} {
  return [join [lmap value $values {format %.5f $value}] ,]
}

# Read the port figures of the flat block at one corner. Every figure counts from the arrival at the block's own
# pin, so the integrator's timer adds the drive up to the pin. The derates of the SDC are in every figure.
proc model_figures {loads} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set clock_pins [dict create]
  foreach clock $clocks {
    dict set clock_pins $clock [get_full_name [get_property [get_clocks $clock] sources]]
  }
  set inputs [lsort [lmap port [all_inputs -no_clocks] {get_full_name $port}]]
  set outputs [lsort [lmap port [all_outputs] {get_full_name $port}]]
  if {[llength [all_registers -fall_clock [all_clocks]]] > 0} {
    error "handoff: registers on a falling clock edge, which the model does not cover"
  }
  set figures [dict create]

  # Clock tree latency to the register clock pins
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> clock mark]} {
            continue
          }
          if {($mark eq "^") != ($rf eq "rise")} {
            continue
          }
          set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $rf]}]
          keep figures [list tree [dict get $clock_pins $clock] $side $rf] $side [ns $latency]
        }
        $paths finish
      }
    }
  }

  # Setup and hold at the inputs. Setup takes the latest data and the earliest capture clock, hold the earliest
  # data and the latest capture clock. The reset ports' maximum delay ignores the clock latency, and so does
  # their setup figure.
  set untimed {}
  foreach port $inputs {
    set timed 0
    foreach rf {rise fall} {
      foreach side {max min} {
        if {[llength [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side]] > 0} {
          set timed 1
        }
        foreach end [clock_ends $clocks $outputs $side [list -${rf}_from [get_ports $port]]] {
          if {!([dict get $end kind] eq "check" || ([dict get $end kind] eq "path_delay" && $side eq "max"))} {
            error "handoff: path from $port to [dict get $end pin] is neither a check nor a maximum delay"
          }
          if {[dict get $end edge] ne "^"} {
            error "handoff: path from $port is captured on a falling clock edge"
          }
          set latency [expr {[dict get $end kind] eq "path_delay" ? 0.0 : [dict get $end latency]}]
          if {$side eq "max"} {
            set constraint [expr {[dict get $end data] + [dict get $end margin] - $latency}]
          } else {
            set constraint [expr {$latency + [dict get $end margin] - [dict get $end data]}]
          }
          keep figures [list input $port [dict get $clock_pins [dict get $end clock]] $side $rf] max \
            [ns $constraint]
        }
      }
    }
    if {!$timed} {
      lappend untimed $port
    }
  }

  # Find the timed outputs and the inputs that reach them without a register
  set timed_outputs {}
  foreach port $outputs {
    if {[llength [find_timing_paths -to [get_ports $port] -path_delay min_max -group_path_count 1]] > 0} {
      lappend timed_outputs $port
    } else {
      lappend untimed $port
    }
  }
  set through_pairs {}
  foreach port $inputs {
    foreach end [find_timing_paths -from [get_ports $port] -to [all_outputs] -path_delay min_max \
      -group_path_count 1000 -endpoint_path_count 1] {
      lappend through_pairs [list $port [get_full_name [$end pin]]]
    }
  }
  set through_pairs [lsort -unique $through_pairs]

  # Output arrival and transition at each load. A register path counts from the clock pin's arrival, and a path
  # through from an input counts from that input.
  foreach load $loads {
    set_load $load [all_outputs]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port $timed_outputs {
      set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
      foreach rf {rise fall} {
        foreach side {max min} {
          set paths [$vertex path_iterator $rf $side]
          while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]} {
              continue
            }
            set start [get_full_name [[$path start_path] pin]]
            if {$start in $inputs} {
              continue
            }
            if {$mark ne "^"} {
              error "handoff: $port is launched on a falling edge of $clock"
            }
            set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
            set clock_pin [dict get $clock_pins $clock]
            keep figures [list output $port $clock_pin $side $rf delay $load] $side [ns $arrival]
            dict set figures output $port $clock_pin $side $rf slew $load \
              [get_property [get_ports $port] slew_${side}_$rf]
          }
          $paths finish
        }
      }
    }
    foreach pair $through_pairs {
      lassign $pair from to
      foreach rf {rise fall} {
        foreach side {max min} {
          foreach end [find_timing_paths -from [get_ports $from] -${rf}_to [get_ports $to] -path_delay $side \
            -group_path_count 1] {
            set path [$end path]
            set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
            keep figures [list through $to $from $side $rf delay $load] $side [ns $delay]
            dict set figures through $to $from $side $rf slew $load \
              [get_property [get_ports $to] slew_${side}_$rf]
          }
        }
      }
    }
  }
  dict set figures untimed $untimed
  return $figures
}

# Write the timing groups of one pin
proc pin_groups {figures pin loads template} {
  set text ""
  set index [format_values $loads]
  set indent "      "

  # Clock tree latency
  if {[dict exists $figures tree $pin]} {
    foreach side {min max} {
      append text "${indent}timing() {\n${indent}  timing_sense : positive_unate;\n"
      append text "${indent}  timing_type : ${side}_clock_tree_path;\n"
      foreach rf {rise fall} {
        set value [dict get $figures tree $pin $side $rf]
        append text "${indent}  cell_$rf\(scalar) {\n${indent}    values(\"[format_values $value]\");\n${indent}  }\n"
      }
      append text "${indent}}\n"
    }
  }

  # Setup and hold constraints
  if {[dict exists $figures input $pin]} {
    dict for {clock sides} [dict get $figures input $pin] {
      foreach {side type} {max setup_rising min hold_rising} {
        if {![dict exists $sides $side]} {
          continue
        }
        append text "${indent}timing() {\n${indent}  related_pin : \"$clock\";\n"
        append text "${indent}  timing_type : $type;\n"
        foreach rf {rise fall} {
          if {[dict exists $sides $side $rf]} {
            set value [dict get $sides $side $rf]
            append text "${indent}  ${rf}_constraint(scalar) {\n${indent}    values(\"[format_values $value]\");\n"
            append text "${indent}  }\n"
          }
        }
        append text "${indent}}\n"
      }
    }
  }

  # Clock to output and through arcs, one group with the longest paths and one with the shortest. The groups
  # differ in sdf_cond, because OpenSTA keeps only the first of two groups that are otherwise alike. With both
  # kept, it takes the later arc for maximum paths and the earlier for minimum paths.
  foreach kind {output through} {
    if {![dict exists $figures $kind $pin]} {
      continue
    }
    dict for {related sides} [dict get $figures $kind $pin] {
      foreach side {max min} {
        if {![dict exists $sides $side]} {
          continue
        }
        append text "${indent}timing() {\n${indent}  related_pin : \"$related\";\n"
        append text "${indent}  sdf_cond : \"[dict get {max longest min shortest} $side]\";\n"
        if {$kind eq "output"} {
          append text "${indent}  timing_type : rising_edge;\n"
        } else {
          append text "${indent}  timing_sense : non_unate;\n${indent}  timing_type : combinational;\n"
        }
        foreach rf {rise fall} {
          if {![dict exists $sides $side $rf]} {
            continue
          }
          foreach {table field} [list cell_$rf delay ${rf}_transition slew] {
            set values [lmap load $loads {dict get $sides $side $rf $field $load}]
            append text "${indent}  $table\($template) {\n${indent}    index_1(\"$index\");\n"
            append text "${indent}    values(\"[format_values $values]\");\n${indent}  }\n"
          }
        }
        append text "${indent}}\n"
      }
    }
  }
  return $text
}

# Replace the timing groups of a written model with the figures, and its load index with the loads
proc rewrite_model {text figures loads} {
  set lines [split $text \n]
  set result {}
  set template ""
  set pin ""
  set pin_depth 0
  set skip_depth 0
  set depth 0
  set pins_written 0
  foreach line $lines {
    set opens [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {$skip_depth > 0} {
      incr depth [expr {$opens - $closes}]
      if {$depth < $skip_depth} {
        set skip_depth 0
      }
      continue
    }
    if {[regexp {^\s*lu_table_template\((\w+)\) \{$} $line -> name]} {
      set template $name
    }
    if {$template ne "" && $pin eq "" && [regexp {^(\s*)index_1\(} $line -> indent]} {
      set line "${indent}index_1(\"[format_values $loads]\");"
    }
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
      set pin_depth [expr {$depth + 1}]
    } elseif {$pin ne "" && [regexp {^\s*timing\(\) \{$} $line]} {
      set skip_depth [expr {$depth + 1}]
      incr depth $opens
      continue
    } elseif {$pin ne "" && $closes > 0 && $depth == $pin_depth} {
      append result [pin_groups $figures $pin $loads $template]
      incr pins_written
      set pin ""
    }
    incr depth [expr {$opens - $closes}]
    append result $line \n
  }
  if {$template eq "" || $depth != 0} {
    error "handoff: written model has no load template or unbalanced groups"
  }
  return [list [string trimright $result \n]\n $pins_written]
}
