# Hand-off view check

source $::env(PROJECT_DIR)/flow/settings.tcl
source $::env(PROJECT_DIR)/flow/settings_route.tcl
package require json
set design_file [open $::env(PROJECT_DIR)/design.json]
set macros [dict get [json::json2dict [read $design_file]] macros]
close $design_file
set handoff_dir $::env(HANDOFF_DIR)
set check_dir $handoff_dir/check
set modes {func shift}
set session_limit [expr {[info exists ::env(HANDOFF_CHECK_LIMIT)] ? $::env(HANDOFF_CHECK_LIMIT) : 900}]
set failures 0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "check_handoff: pass $message"
  } else {
    puts "check_handoff: FAIL $message"
    incr failures
  }
}

proc read_text {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  return $text
}

# List the ports of the netlist's palette_ep as {direction width name}, failing on a line it can't read
proc netlist_ports {file_name} {
  set text [read_text $file_name]
  if {![regexp {module palette_ep \(([^;]*)\);\n((?:[^\n]+\n)+)\n} $text -> header declarations]} {
    error "no module palette_ep with port declarations in $file_name"
  }
  set ports {}
  foreach line [split [string trimright $declarations \n] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);$} $line -> direction msb lsb name]} {
      lappend ports [list $direction [expr {$msb eq "" ? 0 : $msb - $lsb + 1}] $name]
    } else {
      error "unparsed line in the ports of $file_name: '$line'"
    }
  }
  set names [lmap name [split $header ,] {string trim $name}]
  if {[lsort $names] ne [lsort [lmap port $ports {lindex $port 2}]]} {
    error "the port list and the declarations of $file_name differ"
  }
  return $ports
}

# Expand the ports into bit names
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction width name
    if {$width == 0} {
      lappend bits $name
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return [lsort $bits]
}

# Name the members of one list that the other lacks
proc difference {expected found} {
  set missing [lmap name $expected {if {$name in $found} continue; set name}]
  set extra [lmap name $found {if {$name in $expected} continue; set name}]
  if {[llength $missing] == 0 && [llength $extra] == 0} {
    return ""
  }
  return " (missing [lrange $missing 0 9], extra [lrange $extra 0 9])"
}

# Run a command and return its messages. Stop the session on an error or on an object that it can't find.
proc run_reading {label command {echo 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} result]
  set messages [sta::redirect_string_end]
  if {$echo || $failed} {
    puts -nonewline $messages
  }
  if {$failed || [regexp {not found|no valid objects|\[ERROR} $messages]} {
    error "$label[expr {$failed ? ": $result" : ""}]"
  }
  check 1 $label
  return $messages
}

# Time every port path of the loaded design and return {kind port clock side rf} -> {slack arrival margin}.
# Input keys name the capture clock and output keys the launch clock, so the stub and the flat block give the
# same keys. An input's paths through to an output count under the output, and twenty ends are read so that they
# can't hide the input's registers. Each search is read before the next, which frees its path ends.
proc port_figures {} {
  set clocks [lmap clock [all_clocks] {get_name $clock}]
  set outputs [lmap port [all_outputs] {get_full_name $port}]
  set figures [dict create]
  set searches 0
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach clock $clocks {
          incr searches
          set count 0
          set registers 0
          foreach end [find_timing_paths -${rf}_from $port -to [get_clocks $clock] -path_delay $side \
            -group_path_count 20 -endpoint_path_count 1] {
            incr count
            if {[$end is_unconstrained] || [$end is_output_delay] || [get_full_name [$end pin]] in $outputs} {
              continue
            }
            incr registers
            keep_end figures [list input $name [get_name [$end target_clk]] $side $rf] $end
          }
          if {$count >= 20 && $registers == 0} {
            error "twenty paths through to outputs hide the registers of $name"
          }
        }
      }
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {max min} {
        foreach clock $clocks {
          incr searches
          foreach end [find_timing_paths -from [get_clocks $clock] -${rf}_to $port -path_delay $side \
            -group_path_count 1 -endpoint_path_count 1] {
            if {![$end is_unconstrained]} {
              keep_end figures [list output $name $clock $side $rf] $end
            }
          }
        }
      }
    }
  }
  puts "check_handoff: $searches path searches, [dict size $figures] port paths timed"
  return $figures
}

# Keep the end with the smaller slack under one key, with its arrival and margin in ns
proc keep_end {figures_name key end} {
  upvar 1 $figures_name figures
  set slack [expr {[$end slack] * 1e9}]
  if {[dict exists $figures $key] && [lindex [dict get $figures $key] 0] <= $slack} {
    return
  }
  dict set figures $key [list $slack [expr {[[$end path] arrival] * 1e9}] [expr {[$end margin] * 1e9}]]
}

# Write the figures of one session for the comparison
proc write_figures {file_name figures} {
  set channel [open $file_name w]
  dict for {key values} $figures {
    puts $channel [list $key $values]
  }
  close $channel
}

if {[info exists ::env(CHECK_SESSION)]} {
  lassign $::env(CHECK_SESSION) kind mode corner
  lassign [dict get $corner_views $corner] cell_view sram_view
  if {[catch {
    set ports [netlist_ports $handoff_dir/palette_ep.v]
    set bits [port_bits $ports]

    if {$kind eq "stub"} {

      # Read the abstract and the model
      run_reading "abstract read" {
        read_lef $platform_dir/lef/sg13g2_tech.lef
        read_lef $platform_dir/lef/sg13g2_stdcell.lef
        read_lef $handoff_dir/palette_ep.lef
      }
      run_reading "$mode model at the $corner corner read" {
        read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
        read_liberty $handoff_dir/palette_ep_${mode}_$corner.lib
      }

      # Compare the abstract's pins with the netlist
      set master [[ord::get_db] findMaster palette_ep]
      check [expr {$master ne "NULL" && [$master isBlock]}] "abstract: palette_ep is a block"
      set signal_pins {}
      set supply_layers {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
              dict set supply_layers [$mterm getName] [[$box getTechLayer] getName] 1
            }
          }
        } else {
          lappend signal_pins [$mterm getName]
        }
      }
      set signal_pins [lsort $signal_pins]
      check [expr {$signal_pins eq $bits}] \
        "abstract: [llength $signal_pins] signal pins for [llength $bits] netlist ports[difference $bits $signal_pins]"
      set supplies_on_top [expr {[lsort [dict keys $supply_layers]] eq {VDD VSS}}]
      foreach name {VDD VSS} {
        if {![dict exists $supply_layers $name] || [dict keys [dict get $supply_layers $name]] ne "TopMetal1"} {
          set supplies_on_top 0
        }
      }
      check $supplies_on_top "abstract: supply pins VDD and VSS on TopMetal1 only ($supply_layers)"

      # Check the obstructions by layer and around the keep-out
      set obstructed {}
      set in_keep_out 0
      foreach box [$master getObstructions] {
        dict set obstructed [[$box getTechLayer] getName] 1
        if {[$box xMin] < [ord::microns_to_dbu $keep_out] && [$box yMin] < [ord::microns_to_dbu $keep_out]} {
          incr in_keep_out
        }
      }
      set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
      check [expr {[llength [lmap layer $metals {if {![dict exists $obstructed $layer]} continue; set layer}]] == 5}] \
        "abstract: obstructions on Metal1 to Metal5 ([dict keys $obstructed])"
      check [expr {![dict exists $obstructed TopMetal2]}] "abstract: TopMetal2 left to the chip"
      check [expr {$in_keep_out == 0}] "abstract: keep-out free ($in_keep_out boxes in it)"

      # Compare the model's pins with the netlist
      set library palette_ep_${mode}_$corner
      set names [lmap pin [get_lib_pins -quiet $library/palette_ep/*] {get_name $pin}]
      set buses [lsort -unique [lmap name $names {if {![regexp {^(\w+)\[} $name -> bus]} continue; set bus}]]
      set model_bits [lsort [lmap name $names {if {$name in $buses} continue; set name}]]
      check [expr {$model_bits eq $bits}] \
        "model: [llength $model_bits] pins for [llength $bits] netlist ports[difference $bits $model_bits]"

      # Place the block in a stub top level
      run_reading "stub top level linked" {
        read_verilog $check_dir/palette_ep_stub.v
        link_design palette_ep_stub
      }
      set margin 100.0
      set width [expr {[ord::dbu_to_microns [$master getWidth]] + 2 * $margin}]
      set height [expr {[ord::dbu_to_microns [$master getHeight]] + 2 * $margin}]
      initialize_floorplan -die_area [list 0 0 $width $height] \
        -core_area [list 9.6 11.34 [expr {$width - 9.6}] [expr {$height - 11.34}]] -site CoreSite
      set inst [[ord::get_db_block] findInst u_palette_ep]
      $inst setOrigin [ord::microns_to_dbu $margin] [ord::microns_to_dbu $margin]
      $inst setPlacementStatus FIRM
      check [expr {[[$inst getMaster] getName] eq "palette_ep" && [$inst isPlaced]}] \
        "stub: u_palette_ep placed at $margin $margin in a [format %.0f $width] x [format %.0f $height] um die"

      run_reading "stub constraints read" {
        read_sdc $check_dir/palette_ep_stub_$mode.sdc
      }
      set report [run_reading "stub timed" {
        report_checks -path_delay min_max -fields {slew cap}
      }]
      check [expr {[regexp {Path Type: max} $report] && [regexp {Path Type: min} $report]}] \
        "stub: setup and hold paths through the model"

      # Time the port paths through the model
      write_figures $check_dir/figures_stub_${mode}_$corner.tcl [port_figures]

    } else {

      # Read the netlist with its parasitics and constraints
      run_reading "libraries at the $corner corner read" {
        read_lef $platform_dir/lef/sg13g2_tech.lef
        read_lef $platform_dir/lef/sg13g2_stdcell.lef
        foreach macro $macros {
          read_lef $sram_views/lef/$macro.lef
        }
        read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_view.lib
        foreach macro $macros {
          read_liberty $sram_views/lib/${macro}_$sram_view.lib
        }
      }
      run_reading "netlist linked" {
        read_verilog $handoff_dir/palette_ep.v
        link_design palette_ep
      }
      set messages [run_reading "parasitics at the $corner corner read" {
        read_spef $handoff_dir/palette_ep_$corner.spef
      }]
      check [expr {![regexp {WARNING} $messages]}] "parasitics: no warnings"

      # Time the port paths of the flat block under the stub's constraints
      if {$kind eq "flat"} {
        run_reading "$mode comparison constraints read against the netlist" {
          read_sdc $check_dir/palette_ep_flat_$mode.sdc
        }
        sta::set_recovery_removal_checks_enabled 1
        write_figures $check_dir/figures_flat_${mode}_$corner.tcl [port_figures]
        exit [expr {$failures > 0}]
      }

      # Find the drivers without parasitics. Only those that drive nothing (unused inputs and SRAM outputs) may
      # be left.
      set report [run_reading "annotation reported" {
        report_parasitic_annotation -report_unannotated
      } 0]
      set unannotated 0
      set loaded {}
      foreach line [split $report \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
          continue
        }
        incr unannotated
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]

        # Skip an output pin on no net, such as a spare gate's, which drives nothing
        if {$pin ne "" && $net in {"" NULL}} {
          continue
        }
        if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
          || [llength [get_ports -quiet -filter "direction == output" [get_name $net]]] > 0} {
          lappend loaded $name
        }
      }
      check [expr {[llength $loaded] == 0}] \
        "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them loaded [lrange $loaded 0 9]"
      set sdc_text [read_text $handoff_dir/palette_ep_$mode.sdc]
      check [expr {![regexp -line {^\s*(source|set|proc)\s} $sdc_text]}] \
        "$mode constraints stand alone (no source, set or proc)"
      run_reading "$mode constraints read against the netlist" {
        read_sdc $handoff_dir/palette_ep_$mode.sdc
      }
      check [expr {[llength [all_clocks]] == 2}] "$mode constraints: clocks [lmap clock [all_clocks] {get_name $clock}]"
      run_reading "netlist timed" {
        report_worst_slack -max
        report_worst_slack -min
      }
    }
  } message]} {
    check 0 "session stopped: $message"
  }
  exit [expr {$failures > 0}]
}

# Check that every view is there
file mkdir $check_dir
puts "check_handoff: views in $handoff_dir"
set views {palette_ep.gds palette_ep.lef palette_ep.v palette_ep_slow.spef palette_ep_fast.spef}
foreach mode $modes {
  lappend views palette_ep_$mode.sdc
  foreach corner $corners {
    lappend views palette_ep_${mode}_$corner.lib
  }
}
foreach view $views {
  set file_name $handoff_dir/$view
  check [expr {[file readable $file_name] && [file size $file_name] > 0}] "$view present"
}

# Check the GDS and SPEF headers
if {[file readable $handoff_dir/palette_ep.gds]} {
  set channel [open $handoff_dir/palette_ep.gds rb]
  set head [read $channel 4]
  close $channel
  check [expr {[binary scan $head SS length type] == 2 && $length == 6 && $type == 2}] "GDS: stream header"
}
foreach corner $corners {
  set file_name $handoff_dir/palette_ep_$corner.spef
  if {[file readable $file_name]} {
    set channel [open $file_name]
    set head [read $channel 2000]
    close $channel
    check [expr {[regexp {^\*SPEF} $head] && [regexp {\*DESIGN "palette_ep"} $head]}] \
      "SPEF at the $corner corner: header"
  }
}

# Write a stub top level that instantiates the block once
if {[catch {netlist_ports $handoff_dir/palette_ep.v} ports]} {
  check 0 "netlist: $ports"
  set ports {}
} else {
  check 1 "netlist: [llength $ports] ports, [llength [port_bits $ports]] bits"
}
set channel [open $check_dir/palette_ep_stub.v w]
puts $channel "module palette_ep_stub ([join [lmap port $ports {lindex $port 2}] {, }]);"
foreach port $ports {
  lassign $port direction width name
  puts $channel "  $direction [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
set connections [lmap port $ports {format .%s(%s) [lindex $port 2] [lindex $port 2]}]
puts $channel "  palette_ep u_palette_ep ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# Write the constraints of the comparison. The budgets count from the clock ports, since the reference registers
# sit inside the model. The driving cells are dropped as in the models, so every pin sees an ideal edge. The
# stub keeps the model's arcs free of a second derate, because they already carry the sign-off derates.
foreach mode $modes {
  set sdc_file $handoff_dir/palette_ep_$mode.sdc
  if {![file readable $sdc_file]} {
    continue
  }
  set flat_sdc ""
  set statement ""
  foreach line [split [read_text $sdc_file] \n] {
    append statement $line \n
    if {[string index $line end] eq "\\"} {
      continue
    }
    if {![regexp {^(current_design|set_driving_cell) } $statement]} {
      append flat_sdc [regsub -all -- {-reference_pin \[get_pins \{[^\}]*\}\] } $statement ""]
    }
    set statement ""
  }
  set channel [open $check_dir/palette_ep_flat_$mode.sdc w]
  puts -nonewline $channel $flat_sdc
  close $channel
  set channel [open $check_dir/palette_ep_stub_$mode.sdc w]
  puts -nonewline $channel $flat_sdc
  foreach side {early late} {
    puts $channel "set_timing_derate -$side -cell_delay 1.0 \[get_cells u_palette_ep\]"
  }
  close $channel
}

# Load the views in sessions of their own: the models against the stub, the constraints against the netlist,
# and the flat block for the comparison
set pairs {}
foreach mode $modes {
  foreach corner $corners {
    lappend pairs [list $mode $corner]
  }
}
if {[info exists ::env(HANDOFF_CHECK_ONLY)]} {
  set pairs [list $::env(HANDOFF_CHECK_ONLY)]
}
set sessions {}
foreach pair $pairs {
  foreach kind {stub netlist flat} {
    lappend sessions [list $kind {*}$pair]
  }
}
foreach session $sessions {
  puts "check_handoff: session [join $session]"
  file delete $check_dir/figures_[join $session _].tcl
  set start [clock seconds]
  set status [catch {exec env CHECK_SESSION=$session timeout $session_limit [info nameofexecutable] -exit -no_init \
    -threads [ord::thread_count] [info script] 2>@1} output options]
  puts $output
  set seconds [expr {[clock seconds] - $start}]
  set reason ""
  if {$status != 0} {
    lassign [dict get $options -errorcode] code process detail
    if {$code eq "CHILDSTATUS" && $detail == 124} {
      set reason ", timed out after $session_limit s"
    } elseif {$code eq "CHILDKILLED"} {
      set reason ", crashed ($detail)"
    } else {
      set reason ", failed"
    }
  }
  set unmatched [regexp {not found|no valid objects|\[ERROR} $output]
  check [expr {$status == 0 && !$unmatched && [regexp {check_handoff: pass} $output]}] \
    "session [join $session] ($seconds s$reason)"
}

# Compare every port path of the model with the flat block. The budgets are the same on both sides, so the
# model is kinder by exactly its gain in slack: a later minimum or earlier maximum output arrival, or a smaller
# setup or hold constraint.
set tolerance 0.010
foreach pair $pairs {
  lassign $pair mode corner
  set found {}
  foreach kind {flat stub} {
    set file_name $check_dir/figures_${kind}_${mode}_$corner.tcl
    if {![file readable $file_name]} {
      check 0 "$mode $corner comparison: no $kind figures"
      continue
    }
    set figures [dict create]
    foreach line [split [string trimright [read_text $file_name] \n] \n] {
      if {[llength $line] != 2 || [llength [lindex $line 0]] != 5 || [llength [lindex $line 1]] != 3} {
        error "unparsed line in $file_name: '$line'"
      }
      dict set figures {*}$line
    }
    dict set found $kind $figures
  }
  if {[dict size $found] != 2} {
    continue
  }
  set flat [dict get $found flat]
  set stub [dict get $found stub]
  set flat_keys [dict keys $flat]
  set stub_keys [dict keys $stub]
  set lacking [lmap key $flat_keys {if {[dict exists $stub $key]} continue; set key}]
  set extra [lmap key $stub_keys {if {[dict exists $flat $key]} continue; set key}]
  check [expr {[llength $lacking] == 0}] \
    "$mode $corner: [llength $lacking] port paths of the flat block missing in the model [lrange $lacking 0 9]"
  check [expr {[llength $extra] == 0}] \
    "$mode $corner: [llength $extra] port paths of the model not timed in the flat block [lrange $extra 0 9]"

  set kindest {-1e9 none}
  set most_pessimistic {1e9 none}
  set kinder 0
  set compared 0
  set ports {}
  foreach key $flat_keys {
    if {![dict exists $stub $key]} {
      continue
    }
    incr compared
    lassign $key kind port clock side rf
    dict set ports $port 1
    lassign [dict get $flat $key] flat_slack flat_arrival
    lassign [dict get $stub $key] stub_slack stub_arrival stub_margin
    set kindness [expr {$stub_slack - $flat_slack}]
    if {$kindness > [lindex $kindest 0]} {
      set kindest [list $kindness $key]
    }
    if {$kindness < [lindex $most_pessimistic 0]} {
      set most_pessimistic [list $kindness $key]
    }
    if {$kindness > $tolerance} {
      incr kinder
      if {$kind eq "output"} {
        set figure [format "%s arrival flat %.3f ns, model %.3f ns" $side $flat_arrival $stub_arrival]
      } else {
        set figure [format "%s constraint flat %.3f ns, model %.3f ns" [dict get {max setup min hold} $side] \
          [expr {$stub_margin + $kindness}] $stub_margin]
      }
      check 0 [format "%s %s: %s %s from %s %s %s, model kinder by %.0f ps (%s)" $mode $corner $kind $port \
        $clock $side $rf [expr {$kindness * 1000}] $figure]
    }
  }
  check [expr {$compared > 0 && $kinder == 0}] "$mode $corner: $kinder port paths kinder in the model than flat"
  puts [format "check_handoff: summary %s %s: %d port paths of %d ports compared, worst kindness %+.0f ps (%s),\
    worst pessimism %.0f ps (%s)" $mode $corner $compared [dict size $ports] [expr {[lindex $kindest 0] * 1000}] \
    [lindex $kindest 1] [expr {-[lindex $most_pessimistic 0] * 1000}] [lindex $most_pessimistic 1]]
}

puts "check_handoff: [expr {$failures == 0 ? "PASS" : "FAIL, $failures failed"}]"
exit [expr {$failures > 0}]
