# Palette-EP hand-off views

source $::env(PROJECT_DIR)/flow/common.tcl
set source_dir $::env(HANDOFF_SOURCE)
set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
file mkdir $handoff_dir
puts "handoff: $step from $source_dir"

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {file_name text} {
  set channel [open $file_name w]
  puts -nonewline $channel $text
  close $channel
}

# Cut one box out of a list of boxes, each {x1 y1 x2 y2} in database units
proc cut_box {boxes cut} {
  lassign $cut cut_x1 cut_y1 cut_x2 cut_y2
  set pieces {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$cut_x1 >= $x2 || $cut_x2 <= $x1 || $cut_y1 >= $y2 || $cut_y2 <= $y1} {
      lappend pieces $box
      continue
    }
    set middle_x1 [expr {max($x1, $cut_x1)}]
    set middle_x2 [expr {min($x2, $cut_x2)}]
    set below [list $middle_x1 $y1 $middle_x2 [expr {max($y1, $cut_y1)}]]
    set above [list $middle_x1 [expr {min($y2, $cut_y2)}] $middle_x2 $y2]
    foreach piece [list [list $x1 $y1 $middle_x1 $y2] [list $middle_x2 $y1 $x2 $y2] $below $above] {
      lassign $piece piece_x1 piece_y1 piece_x2 piece_y2
      if {$piece_x2 > $piece_x1 && $piece_y2 > $piece_y1} {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

switch $step {
  layout {
    read_db $source_dir/6_final.odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    # Write the netlist without fill. The antenna diodes stay, because the parasitics name their pins.
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal_pins 0
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
          }
        }
        if {$signal_pins == 0} {
          lappend physical_cells [$master getName]
        }
      }
    }
    puts "handoff: netlist without [join $physical_cells {, }]"
    write_verilog -remove_cells $physical_cells $handoff_dir/palette_ep.v

    # Write the abstract. Its one box per occupied layer also covers the pins, the keep-out and TopMetal2, and it
    # gives no antenna areas, so the obstructions and the pin antenna lines are rebuilt below.
    set abstract_channel [file tempfile abstract_file palette_ep.lef]
    close $abstract_channel
    write_abstract_lef -bloat_occupied_layers $abstract_file
    set abstract [read_text $abstract_file]
    file delete $abstract_file

    # Read the antenna areas of the cell and SRAM pins
    set antenna [dict create]
    set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
    foreach macro $macros {
      lappend lef_files $sram_views/lef/$macro.lef
    }
    foreach lef_file $lef_files {
      set master ""
      set pin ""
      foreach line [split [read_text $lef_file] \n] {
        regexp {^MACRO (\S+)} $line -> master
        regexp {^\s+PIN (\S+)} $line -> pin
        if {[regexp {^\s+(ANTENNAGATEAREA|ANTENNADIFFAREA) ([0-9.]+)} $line -> kind area]} {
          if {![dict exists $antenna $master $pin $kind] || [dict get $antenna $master $pin $kind] < $area} {
            dict set antenna $master $pin $kind $area
          }
        }
      }
    }

    # Collect the pin shapes by layer, and sum the gate and diffusion area on the net of each port
    set port_antenna [dict create]
    set pin_boxes [dict create]
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          dict lappend pin_boxes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      set areas {ANTENNAGATEAREA 0.0 ANTENNADIFFAREA 0.0}
      foreach iterm [[$bterm getNet] getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        foreach kind {ANTENNAGATEAREA ANTENNADIFFAREA} {
          if {[dict exists $antenna $master $pin $kind]} {
            dict set areas $kind [expr {[dict get $areas $kind] + [dict get $antenna $master $pin $kind]}]
          }
        }
      }
      dict set port_antenna [$bterm getName] $areas
    }

    # Check the keep-out
    set keep_out_dbu [um $keep_out]
    set keep_out_found 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq [list 0 0 $keep_out_dbu $keep_out_dbu]} {
        set keep_out_found 1
      }
    }
    if {!$keep_out_found} {
      error "handoff: no placement blockage over the keep-out (0 0 $keep_out $keep_out um)"
    }

    # Obstruct Metal1 to TopMetal1 over the block less the keep-out, with a spacing around every pin. TopMetal1
    # carries only the supply straps, which are the supply pins, and TopMetal2 stays free for the chip.
    set die [$block getDieArea]
    set outline [list [list 0 $keep_out_dbu [$die xMax] [$die yMax]] [list $keep_out_dbu 0 [$die xMax] $keep_out_dbu]]
    set micron [$block getDbUnitsPerMicron]
    set obstructions "  OBS\n"
    foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      set spacing [[$tech findLayer $layer_name] getSpacing]
      set boxes $outline
      if {[dict exists $pin_boxes $layer_name]} {
        foreach pin_box [dict get $pin_boxes $layer_name] {
          lassign $pin_box x1 y1 x2 y2
          set cut [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
          set boxes [cut_box $boxes $cut]
        }
      }
      append obstructions "    LAYER $layer_name ;\n"
      foreach box [lsort -integer -index 1 [lsort -integer -index 0 $boxes]] {
        append obstructions "     RECT [join [lmap value $box {format %.3f [expr {double($value) / $micron}]}]] ;\n"
      }
      puts "handoff: $layer_name obstruction in [llength $boxes] boxes"
    }

    # Give the block its L shape, so that the chip can place the process monitor in the keep-out
    append obstructions "    LAYER OVERLAP ;\n"
    foreach box $outline {
      append obstructions "     RECT [join [lmap value $box {format %.3f [expr {double($value) / $micron}]}]] ;\n"
    }
    append obstructions "  END\n"

    # Rewrite the abstract with the clock ports, antenna areas and obstructions
    set clock_ports [lmap clock [dict get $design_data clocks] {dict get $clock port}]
    set lef ""
    set pin ""
    set in_obstruction 0
    set annotated 0
    set replaced 0
    foreach line [split [string trimright $abstract \n] \n] {
      if {$in_obstruction} {
        if {$line eq "  END"} {
          set in_obstruction 0
        }
        continue
      }
      if {$line eq "  OBS"} {
        set in_obstruction 1
        append lef $obstructions
        incr replaced
        continue
      }
      regexp {^  PIN (\S+)$} $line -> pin
      if {$line eq "    USE SIGNAL ;" && [dict exists $port_antenna $pin]} {
        append lef [expr {$pin in $clock_ports ? "    USE CLOCK ;\n" : "$line\n"}]
        dict for {kind area} [dict get $port_antenna $pin] {
          if {$area > 0.0} {
            append lef [format "    %s %.4f ;\n" $kind $area]
          }
        }
        incr annotated
        continue
      }
      append lef "$line\n"
    }
    if {$replaced != 1 || $annotated != [dict size $port_antenna]} {
      error "handoff: abstract has $replaced obstruction sections and $annotated of [dict size $port_antenna]\
        signal pins"
    }
    write_text $handoff_dir/palette_ep.lef $lef
    puts "handoff: abstract with [dict size $port_antenna] signal pins and the supply pins on TopMetal1"
  }

  constraints {
    set mode $::env(HANDOFF_MODE)
    read_db $source_dir/6_final.odb
    read_timing_views $corners
    foreach corner $corners {
      read_spef -corner $corner $source_dir/6_final_$corner.spef
    }

    # Resolve the mode's constraints on the routed block. With the tree marked as built, the port budgets count
    # from the propagated arrival at the register nearest the mean, which the SDC then names.
    set ::clock_tree_built 1
    read_constraints [set ${mode}_sdc]
    write_sdc -no_timestamp $handoff_dir/palette_ep_$mode.sdc
    puts "handoff: $mode constraints written"
  }

  model {
    set mode $::env(HANDOFF_MODE)
    set corner $::env(HANDOFF_CORNER)
    read_db $source_dir/6_final.odb
    read_timing_views [list $corner]
    read_spef $source_dir/6_final_$corner.spef

    # Drop the driving cells, so that every pin sees an ideal edge and no arc holds a driver's delay. The chip's
    # timer adds its own driver into each pin from the pin capacitance.
    set statement ""
    set kept ""
    set dropped 0
    foreach line [split [read_text $handoff_dir/palette_ep_$mode.sdc] \n] {
      append statement "$line\n"
      if {[string index $line end] eq "\\"} {
        continue
      }
      if {[string match "set_driving_cell *" $statement]} {
        incr dropped
      } else {
        append kept $statement
      }
      set statement ""
    }
    set model_channel [file tempfile model_sdc palette_ep_$mode.sdc]
    puts -nonewline $model_channel $kept
    close $model_channel
    read_constraints $model_sdc
    file delete $model_sdc
    puts "handoff: $mode constraints without $dropped driving cells"

    # Check that every maximum delay ignores the clock latency, as the setup figures of the reset ports assume
    foreach statement [regexp -all -inline {set_max_delay[^\n]*(?:\\\n[^\n]*)*} $kept] {
      if {![string match "*-ignore_clock_latency*" $statement]} {
        error "handoff: maximum delay with clock latency: $statement"
      }
    }

    # Write the pins, buses and capacitances before any timing is reported. A model written after a timing
    # update keeps the ports' SDC loads in its pin capacitances.
    set model_channel [file tempfile written_model palette_ep_${mode}_$corner.lib]
    close $model_channel
    write_timing_model -library_name palette_ep_${mode}_$corner -cell_name palette_ep $written_model
    set text [read_text $written_model]
    file delete $written_model
    report_worst_slack -max
    report_worst_slack -min

    # Time every port path at each load, then replace the written arcs, which carry only the longest paths and
    # no derate. The SDC's load of 10 fF is one of the index points.
    source $::env(PROJECT_DIR)/flow/handoff_model.tcl
    set loads {0.001 0.010 0.0234 0.039 0.0648 0.108 0.18 0.30}
    set start [clock seconds]
    set figures [model_figures $loads]
    lassign [rewrite_model $text $figures $loads] text pins_written
    puts "handoff: $pins_written pins rewritten in [expr {[clock seconds] - $start}] s"
    foreach kind {input output through} {
      set count [expr {[dict exists $figures $kind] ? [dict size [dict get $figures $kind]] : 0}]
      puts "handoff: $count ports with $kind arcs"
    }
    puts "handoff: ports without a timed path: [dict get $figures untimed]"
    set library $handoff_dir/palette_ep_${mode}_$corner.lib

    # Give the model the block's footprint as its area
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set area [format %.3f [expr {[$die dx] * [$die dy] / double([$block getDbUnitsPerMicron]) ** 2}]]
    if {[regsub {\n(\s+)area : [0-9.]+ *\n} $text "\n\\1area : $area ;\n" text] != 1} {
      error "handoff: no area line in $library"
    }

    # Declare the supply pins, which the model writes as plain inputs
    if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
      error "handoff: no nominal voltage in $library"
    }
    set voltage_maps ""
    foreach bterm [$block getBTerms] {
      set type [$bterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set name [$bterm getName]
      set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
      set plain_pin [format {pin\("%s"\) \{[^\}]*\}} $name]
      set supply_pin [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" \
        $name $name $pg_type]
      if {[regsub $plain_pin $text $supply_pin text] != 1} {
        error "handoff: no pin $name in $library"
      }
      append voltage_maps "  voltage_map($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);\n"
    }
    regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
    write_text $library $text
    puts "handoff: $mode model at the $corner corner, area $area um2"
  }

  default {
    error "handoff: unknown step $step"
  }
}
