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

      # Time the stub with the hand-off constraints at its ports. The budgets count from the clock ports here,
      # since the reference registers sit inside the model.
      set stub_sdc ""
      foreach line [split [read_text $handoff_dir/palette_ep_$mode.sdc] \n] {
        if {![string match "current_design *" $line]} {
          append stub_sdc [regsub -- {-reference_pin \[get_pins \{[^\}]*\}\] } $line ""] \n
        }
      }
      set channel [open $check_dir/palette_ep_stub_$mode.sdc w]
      puts -nonewline $channel $stub_sdc
      close $channel
      run_reading "stub constraints read" {
        read_sdc $check_dir/palette_ep_stub_$mode.sdc
      }
      set report [run_reading "stub timed" {
        report_checks -path_delay min_max -fields {slew cap}
      }]
      check [expr {[regexp {Path Type: max} $report] && [regexp {Path Type: min} $report]}] \
        "stub: setup and hold paths through the model"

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
        if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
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

# Load the views in sessions of their own, the models against the stub and the constraints against the netlist
set sessions {}
foreach mode $modes {
  foreach corner $corners {
    lappend sessions [list stub $mode $corner] [list netlist $mode $corner]
  }
}
foreach session $sessions {
  puts "check_handoff: session [join $session]"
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

puts "check_handoff: [expr {$failures == 0 ? "PASS" : "FAIL, $failures failed"}]"
exit [expr {$failures > 0}]
