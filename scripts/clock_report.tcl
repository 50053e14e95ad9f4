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

proc say {message} {
  puts "clock_report: $message"
  flush stdout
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
  global corners threads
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
  set failed 0
  foreach corner [dict keys $corners] {
    foreach mode [dict keys $sdc_files] {
      set command [list env CLOCK_REPORT_SCENE=$corner,$mode CHECK_DB=$database \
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
  if {$failed} {
    say "FAIL, $failed of [expr {[dict size $corners] * [dict size $sdc_files]}] corner and mode sessions failed"
    return 1
  }
  say "PASS"
  return 0
}

# Expect a failure from a damaged input
proc expect_failure {label database sdc_files} {
  say "self-test: $label"
  if {[run_scenes $database $sdc_files]} {
    say "self-test: failed as expected"
    return 1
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

  # Cut the clock from the registers of one leaf buffer
  read_db $database
  set cut ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set registers 0
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
        incr registers
      }
    }
    if {$registers > 2} {
      set cut $inst
      break
    }
  }
  if {$cut eq ""} {
    say "self-test: FAIL, $database has no clock buffer to cut"
    exit 1
  }
  [$cut findITerm A] disconnect
  write_db $work/cut.odb
  say "self-test: disconnected [$cut getName]/A in $work/cut.odb"
  incr caught [expect_failure "registers cut from their clock" $work/cut.odb $sdc_files]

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
  incr caught [expect_failure "a clock-path slew limit of 0.05 ns" $database $tight]
  if {$caught != 4} {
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

# Walk each clock from its port to the pins where it stops
proc walk_clock {clock} {
  set source [lindex [get_property $clock sources] 0]
  set tree [list $source]
  set registers {}
  set macros {}
  set cells 0
  set widest {0 ""}
  set port_net [[[ord::get_db_block] findBTerm [get_full_name $source]] getNet]
  set pending [list [get_nets [$port_net getName]]]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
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
      set outputs {}
      foreach output [get_pins -of_objects $inst -filter "direction==output"] {
        if {[sta::is_clock $output]} {
          lappend outputs $output
        }
      }
      if {[llength $outputs]} {
        incr cells
        foreach output $outputs {
          lappend tree $output
          lappend pending [get_nets -of_objects $output]
        }
      } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
        lappend macros $pin
      } elseif {[get_property $pin is_clock]} {
        lappend registers $pin
      }
    }
    if {$fanout > [lindex $widest 0]} {
      set widest [list $fanout $name]
    }
  }
  return [list $tree $registers $macros $cells $widest]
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

set failures 0
set reached 0
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  lassign [walk_clock [get_clocks $clock]] tree registers macros cells widest
  incr reached [llength $registers]
  lassign $widest fanout widest_net
  if {![llength $registers]} {
    say "$scene $clock: FAIL the clock reaches no register"
    incr failures
    continue
  }

  # Insertion delay and skew at the register clock pins
  set arrivals [lmap pin $registers {arrival $pin}]
  lassign [stats $arrivals] minimum mean maximum
  say [format "%s %s: %d registers and %d SRAM clock pins behind %d cells, largest fanout %d" $scene $clock \
    [llength $registers] [llength $macros] $cells $fanout]
  if {$fanout > $fanout_limit} {
    say "$scene $clock: FAIL net $widest_net drives $fanout pins, over the Liberty fanout limit of $fanout_limit"
    incr failures
  }
  say [format "%s %s: insertion %.3f min, %.3f mean, %.3f max, skew %.3f ns" $scene $clock $minimum $mean $maximum \
    [expr {$maximum - $minimum}]]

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
