# Clock tree report

set project [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$project/build/flow/palette_ep/6_final.odb"}]
set sdc_files [dict create \
  func [expr {[info exists ::env(CHECK_FUNC_SDC)] ? $::env(CHECK_FUNC_SDC) : "$project/constraints/palette_ep_func.sdc"}] \
  shift [expr {[info exists ::env(CHECK_SHIFT_SDC)] ? $::env(CHECK_SHIFT_SDC) : "$project/constraints/palette_ep_shift.sdc"}]]
set corners [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 3}]
set revision [expr {[info exists ::env(CHECK_REVISION)] ? $::env(CHECK_REVISION) : "A"}]

# Targets of the specification (Power and clock, Clock tree plan, release 1.1), judged at the slow corner in both
# modes: fabric_clk's mean insertion and register skew, the lead of each SRAM clock pin over the fabric_clk
# registers along its pin edge and its slew, and the area of the buffers in both trees. The clock-path slew limit
# is the SDC's, judged at every corner. sample_clk keeps release 1.0's insertion and skew or better, as this
# report gave them at the slow corner in run 19 (revision A 1.038 and 0.210 ns, revision B 1.022 and 0.159 ns).
set targets [dict create insertion_mean 2.8 skew 0.40 sram_lead 1.0 sram_lead_within 0.2 sram_slew 0.15 \
  tree_area 44000.0]
if {![dict exists {A 1 B 1} $revision]} {
  error "unknown revision $revision"
}
set sample_targets [dict get {A {1.038 0.210} B {1.022 0.159}} $revision]

set fail_messages {}
proc say {message} {
  puts "clock_report: $message"
  flush stdout
  if {[string match *FAIL* $message]} {
    lappend ::fail_messages $message
  }
}

# Read the clock-path slew limits that an SDC sets, as {clock limit}, with * for every clock
proc clock_slew_limits {sdc} {
  set limits {}
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  regsub -all {\\\n} $text " " text
  foreach line [split $text \n] {
    set line [string trim $line]
    if {![string match set_max_transition* $line] || [string first -clock_path $line] < 0} {
      continue
    }
    set limit ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string is double -strict $word]} {
        set limit $word
        break
      }
    }
    if {$limit eq ""} {
      error "cannot read the limit of: $line"
    }
    if {[regexp {get_clocks\s+\{?([^\]\}]*)} $line -> names]} {
      foreach name [regexp -all -inline {\S+} $names] {
        lappend limits $name $limit
      }
    } else {
      lappend limits * $limit
    }
  }
  return $limits
}

# Run every corner and mode in a session of its own, so that no corner's latency leaks into another's
proc run_scenes {database sdc_files} {
  global corners threads revision
  say "reading $database"
  if {![file isfile $database]} {
    say "FAIL $database does not exist"
    return 1
  }
  dict for {mode sdc} $sdc_files {
    if {![file isfile $sdc]} {
      say "FAIL $sdc does not exist"
      return 1
    }
    set limits [clock_slew_limits $sdc]
    if {[llength $limits]} {
      say "$mode: [file tail $sdc] limits the clock-path slew ($limits), so a slew over it fails"
    } else {
      say "$mode: [file tail $sdc] sets no set_max_transition -clock_path, so clock slews are reported, not judged"
    }
  }
  set results {}
  set stops {}
  set failed 0
  foreach corner [dict keys $corners] {
    foreach mode [dict keys $sdc_files] {
      set command [list env CLOCK_REPORT_SCENE=$corner,$mode CHECK_DB=$database CHECK_REVISION=$revision \
        CHECK_FUNC_SDC=[dict get $sdc_files func] CHECK_SHIFT_SDC=[dict get $sdc_files shift] \
        [info nameofexecutable] -exit -no_init -threads $threads [info script]]
      set channel [open "|$command 2>@1" r]
      set passed 0
      while {[gets $channel line] >= 0} {
        if {[regexp {^clock_report: (.*)$} $line -> message]} {
          say $message
        }
        if {[regexp {^clock_report: result (.*)$} $line -> row]} {
          lappend results $row
        }
        if {[regexp {^clock_report: stopped (\S+ \S+ \d+)$} $line -> row]} {
          lappend stops $row
        }
        if {[regexp {^clock_report: \S+ \S+ PASS$} $line]} {
          set passed 1
        }
        if {[regexp {^\[ERROR|^Error} $line]} {
          say "$corner $mode: $line"
        }
      }
      if {[catch {close $channel}] || !$passed} {
        say "FAIL $corner $mode"
        incr failed
      }
    }
  }

  # Summary
  say [format "%-5s %-6s %-11s %8s %8s %8s %8s %8s %8s %10s" corner mode clock registers min mean max skew \
    advance "worst slew"]
  foreach row $results {
    say [format "%-5s %-6s %-11s %8s %8s %8s %8s %8s %8s %10s" {*}$row]
  }
  foreach row $stops {
    lassign $row corner mode count
    say "$corner $mode: $count clock gates stop the clock"
  }
  if {$failed} {
    say "FAIL, $failed of [expr {[dict size $corners] * [dict size $sdc_files]}] corner and mode sessions failed"
    return 1
  }
  say "PASS"
  return 0
}

# Expect a failure from a damaged input, with a failure message that matches a pattern
proc expect_failure {label database sdc_files {pattern *}} {
  say "self-test: $label"
  set ::fail_messages {}
  if {[run_scenes $database $sdc_files]} {
    foreach message $::fail_messages {
      if {[string match $pattern $message]} {
        say "self-test: failed as expected, on: $message"
        return 1
      }
    }
    say "self-test: MISSED, $label failed, but not with a message like '$pattern'"
    return 0
  }
  say "self-test: MISSED, $label passed"
  return 0
}

if {![info exists ::env(CLOCK_REPORT_SCENE)] && [info exists ::env(SELF_TEST)]} {
  set work $project/build/checks/clock/self_test
  file mkdir $work
  set caught 0
  incr caught [expect_failure "a database that does not exist" $work/missing.odb $sdc_files]
  incr caught [expect_failure "the placed database, before the clock tree" \
    $project/build/flow/palette_ep/5_3_detail_place.odb $sdc_files]

  read_db $database
  set block [ord::get_db_block]

  # Move a pin to another net, past the dont-touch marks of the spare cells and their tie nets
  proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set marks [list [$inst isDoNotTouch] [$old isDoNotTouch] [$net isDoNotTouch]]
    foreach object [list $inst $old $net] {
      $object setDoNotTouch 0
    }
    $iterm disconnect
    $iterm connect $net
    foreach object [list $inst $old $net] mark $marks {
      $object setDoNotTouch $mark
    }
    return $old
  }

  # Tie one spare gate's GATE low, which stops the timer's clock at the gate in both modes
  set gate ""
  foreach inst [$block getInsts] {
    if {[regexp {^clock_gate_(spare_g[0-9]+)$} [$inst getName] -> group] && [$block findNet ${group}_low_0] ne "NULL"
        && [$block findNet ${group}_high] ne "NULL" && [$block findInst ${group}_flop_0] ne "NULL"} {
      set gate $inst
      break
    }
  }
  if {$gate eq ""} {
    say "self-test: FAIL, $database has no spare clock gate to tie low"
    exit 1
  }
  set mode_net [move_pin [$gate findITerm GATE] [$block findNet ${group}_low_0]]
  write_db $work/gate_low.odb
  move_pin [$gate findITerm GATE] $mode_net
  say "self-test: [$gate getName]/GATE on ${group}_low_0 in $work/gate_low.odb"

  # Take a flop of that pair into use and leave its gate on scan_mode
  set data [[$block findInst ${group}_flop_0] findITerm D]
  set data_net [move_pin $data [$block findNet ${group}_high]]
  write_db $work/used_behind_gate.odb
  move_pin $data $data_net
  say "self-test: ${group}_flop_0/D on ${group}_high behind a closed gate in $work/used_behind_gate.odb"
  incr caught [expect_failure "a spare gate tied low" $work/gate_low.odb $sdc_files \
    "* shift *: FAIL * clock gates stop the clock in the shift mode*"]
  incr caught [expect_failure "a flop in use behind a gate that stops the clock" $work/used_behind_gate.odb \
    $sdc_files "* func *: FAIL * clock pins in use lie behind a gate that stops the clock*"]

  # Cut the clock from the registers of one leaf buffer
  set cut ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    # A leaf: a buffer whose loads are all register clock pins, three or more
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set registers 0
    set others 0
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![$load isBlock] && ![string match sg13g2_*lgcp_* [$load getName]]} {
        incr registers
      } elseif {[$load getType] ne "CORE_ANTENNACELL"} {
        incr others
      }
    }
    if {$registers > 2 && $others == 0} {
      set cut $inst
      break
    }
  }
  if {$cut eq ""} {
    say "self-test: FAIL, $database has no clock buffer to cut"
    exit 1
  }
  # Put a delay cell in place of that leaf buffer, which delays its registers by a few tenths of a ns
  set leaf_master [$cut getMaster]
  $cut swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
  write_db $work/slow_leaf.odb
  $cut swapMaster $leaf_master
  say "self-test: [$cut getName] made a sg13g2_dlygate4sd3_1 in $work/slow_leaf.odb"

  [$cut findITerm A] disconnect
  write_db $work/cut.odb
  say "self-test: disconnected [$cut getName]/A in $work/cut.odb"
  incr caught [expect_failure "registers cut from their clock" $work/cut.odb $sdc_files]
  incr caught [expect_failure "a leaf slower than its neighbours" $work/slow_leaf.odb $sdc_files \
    "slow * fabric_clk: FAIL register skew *"]

  # Limit the clock-path slew below what any tree can give
  set tight [dict create]
  dict for {mode sdc} $sdc_files {
    set copy $work/[file tail $sdc]
    file copy -force $sdc $copy
    set handle [open $copy a]
    puts $handle "set_max_transition 0.05 -clock_path \[get_clocks fabric_clk\]"
    close $handle
    dict set tight $mode $copy
  }
  say "self-test: wrote SDC copies with a 0.05 ns clock-path slew limit on fabric_clk in $work"
  incr caught [expect_failure "a clock-path slew limit of 0.05 ns" $database $tight \
    "* fabric_clk: FAIL * tree pins over *"]
  if {$caught != 7} {
    say "self-test: FAIL, a damaged input passed"
    exit 1
  }
  say "self-test: PASS, every damaged input failed"
  exit 0
}

if {![info exists ::env(CLOCK_REPORT_SCENE)]} {
  exit [run_scenes $database $sdc_files]
}

# One corner in one mode
lassign [split $::env(CLOCK_REPORT_SCENE) ,] corner mode
lassign [dict get $corners $corner] cell_corner sram_corner
set sdc [dict get $sdc_files $mode]
set scene "$corner $mode"
read_db $database
set block [ord::get_db_block]

# Read the kit's Liberty and the SRAMs' at this corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/$cell_corner.lib
set macro_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_names [[$inst getMaster] getName]
  }
}
foreach macro [lsort -unique $macro_names] {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}

# Read the mode with the clocks propagated through the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CHECK_SPEF)]} {
  set spef [string map [list CORNER $corner] $::env(CHECK_SPEF)]
  read_spef $spef
  say "$scene: parasitics from $spef"
} else {
  estimate_parasitics -placement
  say "$scene: parasitics estimated from placement"
}
set slew_limits [clock_slew_limits $sdc]

# Take the cluster size of the tree from the Liberty fanout limit
set handle [open $kit/sg13g2_stdcell/lib/$cell_corner.lib]
if {![regexp {default_max_fanout\s*:\s*([0-9]+)} [read $handle 100000] -> fanout_limit]} {
  error "no default_max_fanout in $cell_corner.lib"
}
close $handle

# Walk each clock from its port to the pins where it stops. A clock gate whose output carries no clock in the
# mode stops it: the walk goes on below the gate for the slew check, and the clock pins there are kept apart.
proc walk_clock {clock} {
  set source [lindex [get_property $clock sources] 0]
  set tree [list $source]
  set registers {}
  set macros {}
  set cells {}
  set stopped_gates {}
  set stopped_pins {}
  set widest {0 ""}
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  set pending [list [list [get_nets [$port_net getName]] 0]]
  set seen {}
  while {[llength $pending]} {
    lassign [lindex $pending end] net stopped
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set fanout 0
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      incr fanout
      lappend tree $pin
      set inst [get_cells -of_objects $pin]
      set master [[sta::sta_to_db_inst $inst] getMaster]
      set outputs {}
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        if {[sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        lappend cells [get_full_name $inst]
        set below $stopped
        # The timer calls a gate's output a clock pin even when no clock arrives there
        if {!$stopped && [string match sg13g2_*lgcp_* [$master getName]] &&
            ![llength [concat {*}[lmap output $outputs {get_property $output clocks}]]]} {
          lappend stopped_gates [get_full_name $inst]
          set below 1
        }
        foreach output $outputs {
          lappend tree $output
          lappend pending [list [get_nets -of_objects $output] $below]
        }
      } elseif {$stopped && ([$master isBlock] || [get_property $pin is_clock])} {
        lappend stopped_pins $pin
      } elseif {[$master isBlock]} {
        lappend macros $pin
      } elseif {[get_property $pin is_clock]} {
        lappend registers $pin
      }
    }
    if {$fanout > [lindex $widest 0]} {
      set widest [list $fanout $name]
    }
  }
  return [list $tree $registers $macros $cells $widest $stopped_gates $stopped_pins]
}

# A spare flop stays unused while its D is on its group's tie-low net
proc unused_spare {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {![regexp {^spare_g([0-9]+)_flop_[0-9]+$} [$inst getName] -> group]} {
    return 0
  }
  set data [$inst findITerm D]
  if {$data eq "NULL" || [$data getNet] eq "NULL"} {
    return 0
  }
  return [expr {[[$data getNet] getName] eq "spare_g${group}_low_0"}]
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}

# The register clock pins of a list that lie along an SRAM's pin edge: within its width and within the flow's
# sram_edge_depth of the edge (flow/settings_route.tcl, read from there so that the two cannot differ)
set handle [open $project/flow/settings_route.tcl]
set settings_text [read $handle]
close $handle
if {![regexp {\nset sram_edge_depth ([0-9.]+)} $settings_text -> sram_edge_depth]} {
  error "no sram_edge_depth in flow/settings_route.tcl"
}
proc edge_registers {inst registers} {
  global sram_edge_depth
  set box [$inst getBBox]
  set edge_y [expr {[$inst getOrient] in {R0 MY} ? [$box yMin] : [$box yMax]}]
  set depth [expr {$sram_edge_depth * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set found {}
  foreach pin $registers {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    if {$x >= [$box xMin] && $x <= [$box xMax] && abs($y - $edge_y) <= $depth} {
      lappend found $pin
    }
  }
  return $found
}

set failures 0
set reached 0
set tree_area 0.0
set tree_buffers 0
set stopped_count 0
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  lassign [walk_clock [get_clocks $clock]] tree reached_registers macros cells widest stopped_gates stopped_pins
  incr reached [llength $reached_registers]
  lassign $widest fanout widest_net

  # Gates that stop the clock in this mode, and the clock pins behind them
  incr stopped_count [llength $stopped_gates]
  set stopped_used {}
  foreach pin $stopped_pins {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      incr reached
    }
    if {![unused_spare $pin]} {
      lappend stopped_used [get_full_name $pin]
    }
  }
  say [format "%s %s: %d clock gates stop the clock in this mode, %d clock pins behind them left out of the figures" \
    $scene $clock [llength $stopped_gates] [llength $stopped_pins]]
  if {$mode eq "shift" && [llength $stopped_gates]} {
    say [format "%s %s: FAIL %d clock gates stop the clock in the shift mode, in which every flop shifts, the first\
      %s" $scene $clock [llength $stopped_gates] [lindex $stopped_gates 0]]
    incr failures
  }
  if {[llength $stopped_used]} {
    say [format "%s %s: FAIL %d clock pins in use lie behind a gate that stops the clock, the first %s" $scene $clock \
      [llength $stopped_used] [lindex $stopped_used 0]]
    incr failures
  }

  # Leave unused spare flops out of the register figures, since no functional path starts or ends at them
  set registers {}
  set spares_out 0
  set spares_used 0
  foreach pin $reached_registers {
    if {[unused_spare $pin]} {
      incr spares_out
      continue
    }
    if {[string match spare_* [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
      incr spares_used
    }
    lappend registers $pin
  }
  if {![llength $registers]} {
    say "$scene $clock: FAIL the clock reaches no register"
    incr failures
    continue
  }

  # Insertion delay and skew at the register clock pins
  set arrivals [lmap pin $registers {arrival $pin}]
  lassign [stats $arrivals] minimum mean maximum
  say [format "%s %s: %d registers and %d SRAM clock pins behind %d cells, largest fanout %d" $scene $clock \
    [llength $registers] [llength $macros] [llength $cells] $fanout]
  say [format "%s %s: %d unused spare flops left out of the register figures, %d spare flops in use counted in them" \
    $scene $clock $spares_out $spares_used]

  # Area of the buffers in the tree, clock gates aside
  set area 0.0
  set buffers 0
  foreach name $cells {
    set master [[sta::sta_to_db_inst [get_cells $name]] getMaster]
    if {![string match sg13g2_*lgcp_* [$master getName]]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
      incr buffers
    }
  }
  set tree_area [expr {$tree_area + $area}]
  incr tree_buffers $buffers
  say [format "%s %s: %d tree buffers of %.0f um2" $scene $clock $buffers $area]
  if {$fanout > $fanout_limit} {
    say "$scene $clock: FAIL net $widest_net drives $fanout pins, over the Liberty fanout limit of $fanout_limit"
    incr failures
  }
  say [format "%s %s: insertion %.3f min, %.3f mean, %.3f max, skew %.3f ns" $scene $clock $minimum $mean $maximum \
    [expr {$maximum - $minimum}]]
  if {$corner eq "slow"} {
    if {$clock eq "fabric_clk"} {
      set limits [list [dict get $targets insertion_mean] [dict get $targets skew]]
    } elseif {$clock eq "sample_clk"} {
      set limits $sample_targets
    } else {
      say "$scene $clock: FAIL no target for this clock"
      incr failures
      set limits {}
    }
    foreach figure {"mean insertion" "register skew"} value [list $mean [expr {$maximum - $minimum}]] limit $limits {
      if {$limit eq ""} {
        continue
      }
      if {$value > $limit} {
        say [format "%s %s: FAIL %s %.3f ns, over the target of %.3f ns" $scene $clock $figure $value $limit]
        incr failures
      } else {
        say [format "%s %s: %s %.3f ns, within the target of %.3f ns" $scene $clock $figure $value $limit]
      }
    }
  }

  # SRAM clock pins ahead of the mean register
  set advance "-"
  if {[llength $macros]} {
    set advances {}
    foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
      set value [expr {$mean - [arrival $pin]}]
      lappend advances $value
      say [format "%s %s: %s arrives at %.3f ns, %.3f ns ahead of the mean register" $scene $clock [get_full_name $pin] \
        [arrival $pin] $value]
    }
    lassign [stats $advances] least average most
    say [format "%s %s: SRAM advance %.3f mean, %.3f to %.3f ns over %d pins" $scene $clock $average $least $most \
      [llength $advances]]
    set advance [format %.3f $average]

    # Lead of each SRAM clock pin over the registers along its pin edge, and its slew, as the plan sets them
    set leads {}
    foreach pin $macros {
      set edge [edge_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] $registers]
      if {![llength $edge]} {
        say "$scene $clock: FAIL no register lies along the pin edge of [get_full_name $pin]"
        incr failures
        continue
      }
      lassign [stats [lmap register $edge {arrival $register}]] - edge_mean -
      set lead [expr {$edge_mean - [arrival $pin]}]
      set slew [get_property $pin slew_max]
      lappend leads $lead
      set verdict ""
      if {$corner eq "slow"} {
        set verdict within
        if {abs($lead - [dict get $targets sram_lead]) > [dict get $targets sram_lead_within] + 1e-9 ||
            $slew > [dict get $targets sram_slew]} {
          set verdict FAIL
          incr failures
        }
      }
      say [format "%s %s: %s %s lead %.3f ns over %d registers along its edge, slew %.3f ns%s" $scene $clock $verdict \
        [get_full_name $pin] $lead [llength $edge] $slew \
        [expr {$verdict eq "" ? "" : [format " (target %.1f +- %.1f ns, slew at most %.2f ns)" \
          [dict get $targets sram_lead] [dict get $targets sram_lead_within] [dict get $targets sram_slew]]}]]
    }
    if {[llength $leads]} {
      lassign [stats $leads] least average most
      say [format "%s %s: SRAM lead over the edge registers %.3f mean, %.3f to %.3f ns over %d pins" $scene $clock \
        $average $least $most [llength $leads]]
    }
  }

  # Slew at every pin of the tree
  set worst 0.0
  set worst_pin ""
  set over 0
  set limit ""
  foreach {name value} $slew_limits {
    if {$name eq "*" || $name eq $clock} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  foreach pin $tree {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      incr over
    }
  }
  if {$limit eq ""} {
    say [format "%s %s: worst slew %.3f ns of %d tree pins, at %s (no clock-path limit in the SDC)" $scene $clock \
      $worst [llength $tree] $worst_pin]
  } elseif {$over} {
    say [format "%s %s: FAIL %d of %d tree pins over the %.3f ns clock-path limit, worst %.3f ns at %s" $scene $clock \
      $over [llength $tree] $limit $worst $worst_pin]
    incr failures
  } else {
    say [format "%s %s: worst slew %.3f ns of %d tree pins, at %s, within the %.3f ns clock-path limit" $scene $clock \
      $worst [llength $tree] $worst_pin $limit]
  }
  say [format "result %s %s %s %d %.3f %.3f %.3f %.3f %s %.3f" $corner $mode $clock [llength $registers] $minimum $mean \
    $maximum [expr {$maximum - $minimum}] $advance $worst]
}

say "stopped $corner $mode $stopped_count"
if {$tree_area > [dict get $targets tree_area]} {
  say [format "%s: FAIL %d tree buffers of %.0f um2 in both trees, over the target of %.0f um2" $scene $tree_buffers \
    $tree_area [dict get $targets tree_area]]
  incr failures
} else {
  say [format "%s: %d tree buffers of %.0f um2 in both trees, within the target of %.0f um2" $scene $tree_buffers \
    $tree_area [dict get $targets tree_area]]
}

# Find the registers that a port reaches through logic, or that reach it
proc port_cone {bterm} {
  set forward [expr {[$bterm getIoType] eq "INPUT"}]
  set pending [list [$bterm getNet]]
  set seen [dict create]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$forward == [$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
        continue
      }
      if {[$master findMTerm CLK] ne "NULL"} {
        lappend found [$inst getName]
        continue
      }
      foreach other [$inst getITerms] {
        if {($forward && [$other isOutputSignal]) || (!$forward && [$other isInputSignal])} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return $found
}

# Port registers of each interface against the mean port register of their clock
set port_skew_limit 0.5
set interfaces [dict create carrier {carrier_*} host {ahb_* irq} echo {echo_*}]
set port_registers [dict create]
dict for {interface patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    say "$scene: FAIL no port matches the $interface interface"
    incr failures
    continue
  }
  set cells {}
  foreach port $ports {
    lappend cells {*}[port_cone [[ord::get_db_block] findBTerm [get_full_name $port]]]
  }
  foreach cell [lsort -unique $cells] {
    foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter is_clock] {
      set clocks [get_property $pin clocks]
      if {[llength $clocks] == 1} {
        dict lappend port_registers [get_name $clocks] [list $interface [get_full_name $pin] [arrival $pin]]
      }
    }
  }
}
dict for {clock entries} $port_registers {
  lassign [stats [lmap entry $entries {lindex $entry 2}]] minimum mean maximum
  dict for {interface patterns} $interfaces {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach entry $entries {
      lassign $entry owner pin value
      if {$owner ne $interface} {
        continue
      }
      incr count
      if {abs($value - $mean) > abs($worst)} {
        set worst [expr {$value - $mean}]
        set worst_pin $pin
      }
    }
    if {$count == 0} {
      continue
    }
    set verdict [expr {abs($worst) > $port_skew_limit ? "FAIL" : "within"}]
    say [format "%s %s: %s port registers %d, worst %+.3f ns from the mean port register (%.3f ns) at %s, %s %.3f ns" \
      $scene $clock $interface $count $worst $mean $worst_pin $verdict $port_skew_limit]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}

# Every register clock pin must be reached by one of the clocks
set clocked 0
foreach pin [sta::all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    incr clocked
  }
}
if {$reached != $clocked} {
  say "$scene: FAIL the clocks reach $reached of $clocked register clock pins"
  incr failures
}

if {$failures} {
  say "$scene FAIL"
  exit 1
}
say "$scene PASS"
