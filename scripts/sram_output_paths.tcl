# SRAM output paths across the macro rows

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(SRAM_PATHS_STAGE)] ? $::env(SRAM_PATHS_STAGE) : "6_final"}]
set spef [expr {[info exists ::env(SRAM_PATHS_SPEF)] ? $::env(SRAM_PATHS_SPEF) : "$build_dir/${stage}_slow.spef"}]
set out_dir [expr {[info exists ::env(SRAM_PATHS_OUT)] ? $::env(SRAM_PATHS_OUT) : "$build_dir/reports"}]
set path_count 100
set reach_limit 200.0

proc say {message} {
  puts "sram_output_paths: $message"
  flush stdout
}

proc fail_now {message} {
  say "FAIL $message"
  exit 1
}

# Check the inputs
foreach file [list $build_dir/$stage.odb $spef] {
  if {![file readable $file]} {
    fail_now "cannot read $file"
  }
}
file mkdir $out_dir

# Open the stage with its extraction
if {[catch {open_stage $stage slow} message]} {
  fail_now "open_stage $stage: $message"
}
say "reading $spef"
if {[catch {read_spef $spef} message]} {
  fail_now "read_spef: $message"
}
set block [ord::get_db_block]

# Find the central macro rows and the channel between the corner-turn banks
set row_low ""
set row_high ""
set channel_low ""
set channel_high ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match *u_corner_bank* [$inst getName]]} {
    set row_low [expr {$row_low eq "" ? [$box yMin] : min($row_low, [$box yMin])}]
  }
  if {[string match *u_map_bank* [$inst getName]]} {
    set row_high [expr {$row_high eq "" ? [$box yMax] : max($row_high, [$box yMax])}]
  }
  if {[string match *u_corner_bank1* [$inst getName]]} {
    set channel_low [$box xMax]
  }
  if {[string match *u_corner_bank2* [$inst getName]]} {
    set channel_high [$box xMin]
  }
}
if {$row_low eq "" || $row_high eq "" || $channel_low eq "" || $channel_high eq ""} {
  fail_now "no corner-turn or map banks in $stage"
}
set channel_x [expr {($channel_low + $channel_high) / 2}]
say [format "macro rows at y %.0f to %.0f um, channel at x %.0f um" [ord::dbu_to_microns $row_low] \
  [ord::dbu_to_microns $row_high] [ord::dbu_to_microns $channel_x]]

# Name the place of a point against the rows and the channel
proc place_of {x y} {
  global row_low row_high channel_x
  set band [expr {$y > $row_high ? "north" : ($y < $row_low ? "south" : "rows")}]
  set side [expr {$x < $channel_x ? "west" : "east"}]
  return "$band $side"
}

# Walk the worst setup paths
set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set paths [lrange $paths 0 [expr {$path_count - 1}]]
if {[llength $paths] == 0} {
  fail_now "no setup paths timed"
}
say [format "%d worst setup paths, %.3f to %.3f ns" [llength $paths] [get_property [lindex $paths 0] slack] \
  [get_property [lindex $paths end] slack]]
set report [open $out_dir/sram_output_paths.csv w]
puts $report "slack_ns,sram_pin,sram_place,far_cell,far_master,far_place,reach_um,logic_cells,endpoint"
set from_sram 0
set found 0
set buffered 0
set widest 0.0
foreach path $paths {
  set pins [lmap point [get_property $path points] {get_property $point pin}]

  # Find the SRAM output pin among the first points
  set source ""
  foreach pin [lrange $pins 0 1] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [[[$db_pin getInst] getMaster] isBlock] && [$db_pin getIoType] eq "OUTPUT"} {
      set source $db_pin
    }
  }
  if {$source eq ""} {
    continue
  }
  incr from_sram
  lassign [$source getAvgXY] valid source_x source_y

  # Measure the cells between the SRAM and the register
  set far_cell ""
  set reach 0.0
  set logic {}
  foreach pin [lrange $pins 2 end-1] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [ord::dbu_to_microns [expr {abs($x - $source_x) + abs($y - $source_y)}]]
    set is_buffer [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]
    set is_inverter [get_property [lindex [get_lib_cells [$master getName]] 0] is_inverter]
    if {!$is_buffer && !$is_inverter && [lsearch -exact $logic [$inst getName]] < 0} {
      lappend logic [$inst getName]
    }
    if {$distance > $reach} {
      set reach $distance
      set far_cell $inst
      set far_place [place_of $x $y]
    }
  }
  set widest [expr {max($widest, $reach)}]
  if {$reach <= $reach_limit} {
    continue
  }
  if {[llength $logic] > 0} {
    incr found
  } else {
    incr buffered
  }
  set slack [get_property $path slack]
  set sram_pin "[[$source getInst] getName]/[[$source getMTerm] getName]"
  set endpoint [get_full_name [lindex $pins end]]
  puts $report [join [list [format %.3f $slack] $sram_pin [place_of $source_x $source_y] [$far_cell getName] \
    [[$far_cell getMaster] getName] $far_place [format %.0f $reach] [llength $logic] $endpoint] ,]
  say [format "%.3f ns %s (%s) reaches %s %s (%s) at %.0f um through %d logic cells to %s" $slack $sram_pin \
    [place_of $source_x $source_y] [[$far_cell getMaster] getName] [$far_cell getName] $far_place $reach \
    [llength $logic] $endpoint]
}
close $report
say [format "%d of %d paths start at an SRAM output and reach %.0f um at most" $from_sram [llength $paths] $widest]
say "$found SRAM output paths pass logic and reach more than $reach_limit um, $buffered more reach as far through\
  buffers and inverters only"
say "wrote $out_dir/sram_output_paths.csv"
