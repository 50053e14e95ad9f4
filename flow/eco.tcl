# Palette-EP timing ECO on the routed design

source $::env(PROJECT_DIR)/flow/common.tcl
source $::env(PROJECT_DIR)/flow/eco_skew.tcl

# Run a flow script in an OpenROAD session of its own and return what it printed
proc session {script environment} {
  set command [list env {*}$environment [info nameofexecutable] -exit -no_init -threads [ord::thread_count] \
    $::env(PROJECT_DIR)/flow/$script]
  set output [exec -ignorestderr {*}$command 2>@1]
  puts $output
  return $output
}

# The last line that a failed session printed, which names the error or the signal
proc last_line {output} {
  set lines [lsearch -all -inline -not -regexp [split $output \n] {^\s*$}]
  return [expr {[llength $lines] > 0 ? [lindex $lines end] : "no output"}]
}

# Extract a stage and read back the figures that the rounds compare
proc measure {name} {
  session extract.tcl [list EXTRACT_STAGE=$name]
  set figures [dict create]
  foreach {match mode key value} [regexp -all -inline -line {^eco_measure: (\S+) (\S+) (\S+)$} \
      [session eco_measure.tcl [list MEASURE_STAGE=$name]]] {
    dict set figures $mode,$key $value
  }
  if {[dict size $figures] != 19} {
    error "eco: [dict size $figures] of 19 figures read for $name"
  }
  return $figures
}

# Count the misses: violating endpoints in both modes, electrical violators and antenna violators, a functional
# setup slack under the ECO's margin as one more, and a register skew over the ECO's limit as one more in each mode.
# Run 46's revision B measured +0.006 ns, and with no violation no round ran; run 54's revision B kept 2 antenna
# violators and run 54's revision A a register skew of 0.438 ns from the routing stage, since neither was counted.
proc misses {figures} {
  global eco_setup_margin eco_skew_limit
  set count [expr {[dict get $figures func,setup_wns] < $eco_setup_margin}]
  foreach mode {func shift} {
    foreach key {setup_endpoints hold_endpoints slew capacitance fanout} {
      incr count [dict get $figures $mode,$key]
    }
    incr count [expr {[dict get $figures $mode,skew] > $eco_skew_limit}]
  }
  incr count [dict get $figures route,antennas]
  return $count
}

# The register skew over the ECO's limit, summed over the modes. A round that counts as many misses but brings the
# skew nearer the limit is kept: run 61's revision A kept 6_5_fill at 0.492 ns, over the target of 0.400 ns,
# against a first round at 0.386 ns, since both counted a skew miss in each mode and the round had less setup slack.
proc skew_excess {figures} {
  global eco_skew_limit
  set excess 0.0
  foreach mode {func shift} {
    set excess [expr {$excess + max(0.0, [dict get $figures $mode,skew] - $eco_skew_limit)}]
  }
  return $excess
}

proc summary {name figures} {
  return [format "%s: %d misses, func setup %s ns (%s ns total), hold %s ns, shift setup %s ns, hold %s ns, skew %s and %s ns, %s antenna nets" $name \
    [misses $figures] [dict get $figures func,setup_wns] [dict get $figures func,setup_tns] \
    [dict get $figures func,hold_wns] [dict get $figures shift,setup_wns] [dict get $figures shift,hold_wns] \
    [dict get $figures func,skew] [dict get $figures shift,skew] [dict get $figures route,antennas]]
}

# Repeat extract, repair and route until the extracted result stops improving
set best 6_5_fill
set best_figures [measure $best]
puts "eco: [summary $best $best_figures]"
for {set round 1} {$round <= $eco_rounds && [misses $best_figures] > 0} {incr round} {
  set name 6_eco_$round

  # Run a round whose session fails once more without pin swaps. Run 17's second round crashed in repair_timing's
  # pin swap (SIGSEGV in the global router's dirty-net list), which leaves nothing to judge. If the second try
  # fails too, the best result so far is kept.
  set environment [list ECO_INPUT=$best ECO_OUTPUT=$name ECO_ROUND=$round]
  if {[catch {session eco_round.tcl $environment} failure]} {
    puts "eco: round $round failed ([last_line $failure]), run again with the moves $eco_retry_moves"
    if {[catch {session eco_round.tcl [concat $environment [list ECO_MOVES=$eco_retry_moves]]} failure]} {
      puts "eco: round $round failed again ([last_line $failure]), $best is kept"
      break
    }
  }
  set figures [measure $name]
  puts "eco: [summary $name $figures]"
  set fewer [expr {[misses $figures] < [misses $best_figures]}]
  set same [expr {[misses $figures] == [misses $best_figures]}]
  set tns [dict get $figures func,setup_tns]
  set best_tns [dict get $best_figures func,setup_tns]
  set better [expr {$tns > $best_tns
    || ($tns == $best_tns && [dict get $figures func,setup_wns] > [dict get $best_figures func,setup_wns])}]
  set excess [skew_excess $figures]
  set best_excess [skew_excess $best_figures]
  set nearer [expr {$excess < $best_excess - 0.001}]
  set level [expr {abs($excess - $best_excess) <= 0.001}]
  if {!$fewer && !($same && ($nearer || ($level && $better)))} {
    puts "eco: round $round did not improve on $best, which is kept"
    break
  }
  set best $name
  set best_figures $figures
}

# Keep the best result as the final stage. A copy keeps its source's date, which would leave the final stage
# older than its input stamp when no round ran, so the copies are dated now.
foreach suffix {.odb .def .spef _slow.spef _fast.spef} {
  file copy -force $build_dir/$best$suffix $build_dir/6_final$suffix
  file mtime $build_dir/6_final$suffix [clock seconds]
}
puts "eco: 6_final is $best, [summary $best $best_figures]"
