# Layout picture data

source $::env(PROJECT_DIR)/flow/common.tcl
set kind $::env(PICTURE_KIND)
set output $::env(PICTURE_DATA)
if {$kind ni {layout congestion paths stepping}} {
  error "picture_dump: PICTURE_KIND is $kind, not layout, congestion, paths or stepping"
}

proc say {message} {
  puts "picture_dump: $message"
  flush stdout
}

proc microns {values} {
  return [lmap value $values {format %.3f [ord::dbu_to_microns $value]}]
}

proc box_microns {box} {
  return [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

# Open the database of the picture
set database [dict get {layout 6_final congestion 6_3_global_route paths 6_final stepping 6_final} $kind]
set database $build_dir/$database.odb
if {![file isfile $database]} {
  error "picture_dump: $database does not exist"
}
say "reading $database"
read_db $database
set block [ord::get_db_block]
set file [open $output w]
puts $file "design [$block getName] revision $revision"

# Write the die, the keep-out and the SRAMs
puts $file "die [box_microns [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $file "keepout [box_microns [$blockage getBBox]]"
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $file "macro [$inst getName] [box_microns [$inst getBBox]]"
    incr macro_count
  }
}
if {$macro_count == 0} {
  error "picture_dump: $database holds no SRAM"
}
say "$macro_count SRAMs"

# Cells, TopMetal1 straps and the signal nets that join the cells
if {$kind eq "layout"} {
  set strap_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
          puts $file "strap [microns [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]]"
          incr strap_count
        }
      }
    }
  }

  set cell_count 0
  set spare_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    puts $file "cell [$inst getName] [box_microns [$inst getBBox]]"
    incr cell_count
    if {[string match spare_* [$inst getName]]} {
      incr spare_count
    }
  }

  # Leave the clock nets out, so that the tree stays without a unit
  set net_count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set names [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {[llength $names] > 1} {
      puts $file "net [$net getName] [join [lsort -unique $names]]"
      incr net_count
    }
  }
  say "$cell_count cells, $spare_count of them spares, $net_count signal nets, $strap_count TopMetal1 straps"
}

# Gcell use as the routing congestion heat map holds it. Global route stores capacity and usage of every
# gcell in the database, so the map needs no new route and shows the stage's own result.
if {$kind eq "congestion"} {
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "picture_dump: $database holds no global route"
  }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set tech [[ord::get_db] getTech]
  set total 0
  lassign [split $signal_layers -] lowest highest
  set levels [list [[$tech findLayer $lowest] getRoutingLevel] [[$tech findLayer $highest] getRoutingLevel]]
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < [lindex $levels 0]
        || [$layer getRoutingLevel] > [lindex $levels 1]} {
      continue
    }
    set layer_name [$layer getName]
    set overflow 0
    set tiles 0
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
      for {set y 0} {$y < [llength $grid_y]} {incr y} {
        set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
        if {$excess > 0} {
          set overflow [expr {$overflow + $excess}]
          incr tiles
        }
      }
    }
    set total [expr {$total + $overflow}]

    # Take the worst gcell from the map itself, which counts blockages as use
    gui::set_heatmap Routing Layer $layer_name
    gui::set_heatmap Routing rebuild
    set map_file [file rootname $output]_$layer_name.csv
    gui::dump_heatmap Routing $map_file
    set worst 0
    set handle [open $map_file]
    gets $handle
    while {[gets $handle line] >= 0} {
      set worst [expr {max($worst, [lindex [split $line ,] 4])}]
    }
    close $handle
    say "$layer_name overflow [format %.0f $overflow] in $tiles gcells, worst gcell [format %.1f $worst]%"
    puts $file "layer $layer_name [format %.0f $overflow] $tiles [format %.1f $worst]"
  }
  say "overflow [format %.0f $total]"
  puts $file "overflow [format %.0f $total]"

  # Dump the map of every layer, the one drawn
  gui::set_heatmap Routing Layer All
  gui::set_heatmap Routing Direction All
  gui::set_heatmap Routing Type Congestion
  gui::set_heatmap Routing rebuild
  set map_file [file rootname $output]_All.csv
  gui::dump_heatmap Routing $map_file
  set handle [open $map_file]
  gets $handle
  set tile_count 0
  set worst 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    puts $file "tile $x0 $y0 $x1 $y1 [format %.1f $value]"
    set worst [expr {max($worst, $value)}]
    incr tile_count
  }
  close $handle
  if {$tile_count == 0} {
    error "picture_dump: the routing congestion map of $database is empty"
  }
  say "$tile_count gcells on the map, worst [format %.1f $worst]%"
  puts $file "worst [format %.1f $worst]"
}

# Worst setup paths at the slow corner in the functional mode on the extracted parasitics
if {$kind eq "paths"} {
  set ::clock_tree_built 1
  read_timing_views $corners
  foreach corner $corners {
    set spef $build_dir/6_final_$corner.spef
    if {![file isfile $spef]} {
      error "picture_dump: $spef does not exist"
    }
    say "reading $spef"
    read_spef -corner $corner $spef
  }

  # Read the constraints after the parasitics, because the port delays count from the mean clock arrival that
  # the SDC measures as it is read
  read_constraints $func_sdc
  set path_ends [find_timing_paths -path_delay max -corner slow -group_path_count 20 -sort_by_slack]
  set path_ends [lrange $path_ends 0 19]
  if {[llength $path_ends] == 0} {
    error "picture_dump: no setup path found"
  }

  set index 0
  foreach path_end $path_ends {
    set slack [format %.3f [get_property $path_end slack]]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    say "path $index slack $slack ns from $start to $end"
    puts $file "path $index $slack $start $end"
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        set box [[$block findBTerm [get_full_name $pin]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        if {!$found} {
          error "picture_dump: [get_full_name $pin] has no location"
        }
      }
      puts $file "point $index [microns [list $x $y]]"
    }
    incr index
  }
}

# A stepping's change: every cell in outline, the spares that it took, the registers that it feeds, and a flight
# line from the driver of each net that it touched to each load. A spare is taken when its output drives a net
# (a gate) or its data pin leaves its group's tie (a flop); the nets drawn are the signal nets on a taken spare's
# pins other than its group's ties and the clock, a tapped net of the base only up to the spares that it feeds.
if {$kind eq "stepping"} {
  set taken {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_g[0-9]+)_} [$inst getName] -> group]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal] && ![string match ${group}_* [$net getName]]} {
        set used 1
      }
      if {[[$iterm getMTerm] getName] eq "D" && ![string match ${group}_* [$net getName]]} {
        set used 1
      }
    }
    if {$used} {
      lappend taken $inst
    }
  }
  if {[llength $taken] == 0} {
    error "picture_dump: $database has no spare taken"
  }
  set touched [dict create]
  foreach inst $taken {
    regexp {^(spare_g[0-9]+)_} [$inst getName] -> group
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match ${group}_* [$net getName]]
          || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      dict set touched [$net getName] $net
    }
  }
  set fed [dict create]
  dict for {name net} $touched {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      error "picture_dump: touched net $name has no driver"
    }
    lassign [$driver getAvgXY] found x0 y0
    set new [expr {[string match spare_g* [[$driver getInst] getName]] ? "new" : "tapped"}]
    foreach load $loads {
      if {$new eq "tapped" && [lsearch -exact $taken [$load getInst]] < 0} {
        continue
      }
      lassign [$load getAvgXY] found x1 y1
      puts $file "link $new [microns [list $x0 $y0 $x1 $y1]] $name"
      set load_inst [$load getInst]
      if {$new eq "new" && ![string match spare_g* [$load_inst getName]]} {
        dict set fed [$load_inst getName] $load_inst
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set role [expr {[lsearch -exact $taken $inst] >= 0 ? "taken" : [dict exists $fed [$inst getName]] ? "fed"
      : [string match spare_g* [$inst getName]] ? "spare" : "cell"}]
    puts $file "cell [$inst getName] [box_microns [$inst getBBox]] $role"
  }
  say "[llength $taken] spares taken, [dict size $touched] nets on them, [dict size $fed] registers fed"
  puts $file "counts [llength $taken] [dict size $touched] [dict size $fed]"
}

close $file
say "wrote $output"
