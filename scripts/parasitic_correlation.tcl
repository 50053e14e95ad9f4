# Parasitic correlation of global route and extraction

source $::env(PROJECT_DIR)/flow/common.tcl
set ::clock_tree_built 1
set stage [expr {[info exists ::env(CORRELATION_STAGE)] ? $::env(CORRELATION_STAGE) : "6_5_fill"}]
set spef [expr {[info exists ::env(CORRELATION_SPEF)] ? $::env(CORRELATION_SPEF) : "$build_dir/${stage}_slow.spef"}]
set out_dir [expr {[info exists ::env(CORRELATION_OUT)] ? $::env(CORRELATION_OUT) : "$build_dir/reports/correlation"}]
set rc_file [expr {[info exists ::env(CORRELATION_RC)] ? $::env(CORRELATION_RC) : ""}]

proc say {message} {
  puts "parasitic_correlation: $message"
  flush stdout
}

proc fail_now {message} {
  say "FAIL $message"
  exit 1
}

# Check the inputs
foreach file [list $build_dir/$stage.odb $spef {*}[expr {$rc_file eq "" ? {} : [list $rc_file]}]] {
  if {![file readable $file]} {
    fail_now "cannot read $file"
  }
}
file mkdir $out_dir

# Open the stage as the flow does
if {[catch {open_stage $stage slow} message]} {
  fail_now "open_stage $stage: $message"
}
if {$rc_file ne ""} {
  say "applying $rc_file"
  set corners slow
  source $rc_file
}
# Route clock nets on the flow's layers
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set block [ord::get_db_block]
set metals {Metal2 Metal3 Metal4 Metal5}

# Read a wire length file of report_wire_length into a dict of net to total and per-layer lengths
proc read_lengths {file tool} {
  global metals
  if {![file readable $file]} {
    fail_now "report_wire_length wrote no $file"
  }
  set channel [open $file]
  set header [split [string trim [gets $channel]]]
  set columns {}
  foreach layer $metals {
    set index [lsearch -exact $header ${layer}_wl]
    if {$index < 0} {
      fail_now "$file has no ${layer}_wl column"
    }
    lappend columns $index
  }
  set lengths [dict create]
  while {[gets $channel line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != [llength $header] || [lindex $fields 0] ne "$tool:"} {
      close $channel
      fail_now "$file has an unparsed line: $line"
    }
    set per_layer [lmap index $columns {lindex $fields $index}]
    dict set lengths [string map {\\ ""} [lindex $fields 1]] [list [lindex $fields 2] $per_layer]
  }
  close $channel
  return $lengths
}

# Read total capacitance (fF) and summed resistance (ohm) of the wanted nets from a SPEF
proc read_spef_totals {file wanted} {
  say "parsing $file"
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set names [dict create]
  set totals [dict create]
  set cap_unit ""
  set res_unit ""
  set current ""
  set section ""
  set unit_scale {PF 1000.0 FF 1.0 OHM 1.0 KOHM 1000.0}
  foreach line $lines {
    switch -glob -- $line {
      {\*C_UNIT *} {
        set cap_unit [expr {[lindex $line 1] * [dict get $unit_scale [lindex $line 2]]}]
      }
      {\*R_UNIT *} {
        set res_unit [expr {[lindex $line 1] * [dict get $unit_scale [lindex $line 2]]}]
      }
      {\*[0-9]* *} {
        if {$section eq ""} {
          dict set names [lindex $line 0] [string map {\\ ""} [lindex $line 1]]
        }
      }
      {\*D_NET *} {
        set section net
        lassign $line keyword name capacitance
        if {[dict exists $names $name]} {
          set name [dict get $names $name]
        }
        set name [string map {\\ ""} $name]
        set current [expr {[dict exists $wanted $name] ? $name : ""}]
        if {$current ne ""} {
          dict set totals $current [list [expr {$capacitance * $cap_unit}] 0.0]
        }
      }
      {\*RES} {
        set section res
      }
      {\*CAP} -
      {\*CONN} {
        set section net
      }
      {\*END} {
        set current ""
      }
      default {
        if {$current ne "" && $section eq "res" && [llength $line] == 4} {
          lassign [dict get $totals $current] capacitance resistance
          dict set totals $current [list $capacitance [expr {$resistance + [lindex $line 3] * $res_unit}]]
        }
      }
    }
  }
  if {$cap_unit eq "" || $res_unit eq ""} {
    fail_now "$file has no C_UNIT or R_UNIT line"
  }
  return $totals
}

# Describe a path as its slack, end points and the pins between
proc path_record {path} {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  return [list [get_property $path slack] [lindex $pins 0] [lindex $pins end] $pins]
}

# Time exactly the given path again on the present parasitics
proc path_slack {pins} {
  set through {}
  foreach pin [lrange $pins 1 end-1] {
    lappend through -through [get_pins $pin]
  }
  set start [lindex $pins 0]
  set end [lindex $pins end]
  set from [expr {[llength [get_pins -quiet $start]] ? [get_pins $start] : [get_ports $start]}]
  set to [expr {[llength [get_pins -quiet $end]] ? [get_pins $end] : [get_ports $end]}]
  set path [lindex [find_timing_paths -from $from {*}$through -to $to -path_delay max] 0]
  if {$path eq ""} {
    fail_now "path from $start to $end not found again"
  }
  return [get_property $path slack]
}

proc worst_paths {count} {
  set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  return [lmap path [lrange $paths 0 [expr {$count - 1}]] {path_record $path}]
}

# Collect the nets of a path
proc path_nets {pins} {
  set nets {}
  foreach pin $pins {
    set found [expr {[llength [get_pins -quiet $pin]] ? [get_nets -quiet -of_objects [get_pins $pin]] \
      : [get_nets -quiet $pin]}]
    foreach net $found {
      lappend nets [get_full_name $net]
    }
  }
  return [lsort -unique $nets]
}

# Measure the routed lengths
set routed_file $out_dir/routed_lengths.csv
file delete $routed_file
utl::redirectFileBegin $out_dir/routed_lengths.log
report_wire_length -net [get_nets *] -detailed_route -verbose -file $routed_file
utl::redirectFileEnd
set routed [read_lengths $routed_file drt]
say "[dict size $routed] routed nets"

# Pick the longest signal nets
set long_count 300
set signal_lengths {}
foreach net [$block getNets] {
  set name [string map {\\ ""} [$net getName]]
  if {[$net getSigType] eq "SIGNAL" && [dict exists $routed $name]} {
    lappend signal_lengths [list $name [lindex [dict get $routed $name] 0]]
  }
}
set long_nets [lmap entry [lrange [lsort -real -decreasing -index 1 $signal_lengths] 0 [expr {$long_count - 1}]] {
  lindex $entry 0
}]
say "longest $long_count signal nets from [format %.0f [lindex [dict get $routed [lindex $long_nets 0]] 0]] um\
  down to [format %.0f [lindex [dict get $routed [lindex $long_nets end]] 0]] um"

# Time the extracted design. Timing a given path between the two clocks warns on their lack of a common period.
suppress_message STA 1010
set path_count 50
say "reading $spef"
if {[catch {read_spef $spef} message]} {
  fail_now "read_spef: $message"
}
set extracted_paths [worst_paths $path_count]
if {[llength $extracted_paths] < $path_count} {
  fail_now "only [llength $extracted_paths] setup paths on the extracted design"
}
say [format "extracted worst setup slack %.3f ns" [lindex $extracted_paths 0 0]]

# Route globally with the stage's adjustments. The routed wires are dropped in this session only, because the
# global router keeps the stored guides of every net that has a wire.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations -allow_congestion
set guided_file $out_dir/guided_lengths.csv
file delete $guided_file
utl::redirectFileBegin $out_dir/guided_lengths.log
report_wire_length -net [get_nets *] -global_route -verbose -file $guided_file
utl::redirectFileEnd
set guided [read_lengths $guided_file grt]

# Time the estimate
set estimate_spef $out_dir/estimate.spef
estimate_parasitics -global_routing -spef_file $estimate_spef
set estimated_paths [worst_paths $path_count]
say [format "estimated worst setup slack %.3f ns" [lindex $estimated_paths 0 0]]
set path_rows {}
foreach record $extracted_paths {
  lassign $record slack start end pins
  lappend path_rows [list extracted [path_slack $pins] $slack $start $end $pins]
}
set pending {}
foreach record $estimated_paths {
  lassign $record slack start end pins
  lappend pending [list $slack $start $end $pins]
}

# Time the estimate's worst paths on extraction again
if {[catch {read_spef $spef} message]} {
  fail_now "read_spef again: $message"
}
foreach record $pending {
  lassign $record slack start end pins
  lappend path_rows [list estimated $slack [path_slack $pins] $start $end $pins]
}

# Gather the nets to compare
set wanted [dict create]
foreach name $long_nets {
  dict set wanted $name long
}
foreach row $path_rows {
  foreach name [path_nets [lindex $row 5]] {
    if {![dict exists $wanted $name]} {
      dict set wanted $name path
    } elseif {[dict get $wanted $name] eq "long"} {
      dict set wanted $name both
    }
  }
}
set estimated [read_spef_totals $estimate_spef $wanted]
set extracted [read_spef_totals $spef $wanted]

# Leave out the nets that neither parasitic set holds, such as those between abutted pins
set missing {}
dict for {name class} $wanted {
  if {![dict exists $estimated $name] || ![dict exists $extracted $name]} {
    lappend missing $name
    dict unset wanted $name
  }
}
foreach name $long_nets {
  if {$name in $missing} {
    fail_now "long net $name has no parasitics in one of the sets"
  }
}
say "[dict size $wanted] nets compared, [llength $missing] path nets without parasitics in one set"

# Dominant layer and length class
proc dominant_layer {per_layer} {
  global metals
  set best 0
  set layer none
  foreach name $metals length $per_layer {
    if {$length > $best} {
      set best $length
      set layer $name
    }
  }
  return $layer
}

proc length_class {length} {
  foreach limit {200 500 1000} {
    if {$length < $limit} {
      return "<$limit um"
    }
  }
  return ">=1000 um"
}

# Write the net table
set net_file [open $out_dir/nets.csv w]
puts $net_file "net,class,routed_um,guided_um,[join [lmap layer $metals {string cat routed_$layer}] ,],[join \
  [lmap layer $metals {string cat guided_$layer}] ,],routed_layer,guided_layer,estimated_ff,extracted_ff,cap_ratio,\
estimated_ohm,extracted_ohm,res_ratio"
set rows {}
dict for {name class} $wanted {
  lassign [expr {[dict exists $routed $name] ? [dict get $routed $name] : {0 {0 0 0 0}}}] routed_length routed_layers
  lassign [expr {[dict exists $guided $name] ? [dict get $guided $name] : {0 {0 0 0 0}}}] guided_length guided_layers
  lassign [dict get $estimated $name] estimated_cap estimated_res
  lassign [dict get $extracted $name] extracted_cap extracted_res
  set cap_ratio [expr {$estimated_cap > 0 ? $extracted_cap / $estimated_cap : 0}]
  set res_ratio [expr {$estimated_res > 0 ? $extracted_res / $estimated_res : 0}]
  set row [list $name $class $routed_length $guided_length $routed_layers $guided_layers \
    [dominant_layer $routed_layers] [dominant_layer $guided_layers] $estimated_cap $extracted_cap $cap_ratio \
    $estimated_res $extracted_res $res_ratio]
  lappend rows $row
  puts $net_file [join [list $name $class $routed_length $guided_length [join $routed_layers ,] [join $guided_layers ,] \
    [dominant_layer $routed_layers] [dominant_layer $guided_layers] [format %.2f $estimated_cap] \
    [format %.2f $extracted_cap] [format %.3f $cap_ratio] [format %.1f $estimated_res] [format %.1f $extracted_res] \
    [format %.3f $res_ratio]] ,]
}
close $net_file

# Write the path table
set path_file [open $out_dir/paths.csv w]
puts $path_file "worst_in,estimated_ns,extracted_ns,difference_ns,startpoint,endpoint"
foreach row $path_rows {
  lassign $row source estimated_slack extracted_slack start end
  puts $path_file [join [list $source [format %.3f $estimated_slack] [format %.3f $extracted_slack] \
    [format %.3f [expr {$estimated_slack - $extracted_slack}]] $start $end] ,]
}
close $path_file
say "wrote $out_dir/nets.csv and $out_dir/paths.csv"

# Summarize a list of ratios
proc spread {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return "   no nets"
  }
  set median [lindex $values [expr {$count / 2}]]
  set high [lindex $values [expr {min($count - 1, int(ceil(0.9 * $count)) - 1)}]]
  return [format "%4d nets  median %.2f  90%% %.2f  worst %.2f" $count $median $high [lindex $values end]]
}

# Print the ratios by layer and length class
foreach {title index} {"routed layer" 6 "length class" 2} {
  foreach {quantity column} {capacitance 10 resistance 13} {
    say "extracted/estimated $quantity of the long nets by $title"
    set groups [dict create]
    foreach row $rows {
      if {[lindex $row 1] eq "path"} {
        continue
      }
      set key [expr {$index == 2 ? [length_class [lindex $row 2]] : [lindex $row $index]}]
      dict lappend groups $key [lindex $row $column]
    }
    foreach key [lsort [dict keys $groups]] {
      say [format "  %-10s %s" $key [spread [dict get $groups $key]]]
    }
  }
}
foreach {title classes} {"long nets" {long both} "path nets" {path both}} {
  set cap_ratios {}
  set res_ratios {}
  foreach row $rows {
    if {[lindex $row 1] in $classes} {
      lappend cap_ratios [lindex $row 10]
      lappend res_ratios [lindex $row 13]
    }
  }
  say "extracted/estimated over all $title: capacitance [spread $cap_ratios]"
  say "extracted/estimated over all $title: resistance  [spread $res_ratios]"
}

# Capacitance and resistance per um on nets that keep 80% of their length on one layer
say "per um on single-layer nets, estimate on the guided length, extraction on the routed length"
foreach layer $metals {
  set index [lsearch $metals $layer]
  set values {estimated_cap {} extracted_cap {} estimated_res {} extracted_res {}}
  foreach row $rows {
    lassign $row name class routed_length guided_length routed_layers guided_layers
    lassign [lrange $row 8 13] estimated_cap extracted_cap cap_ratio estimated_res extracted_res
    if {$guided_length > 100 && [lindex $guided_layers $index] > 0.8 * $guided_length} {
      dict lappend values estimated_cap [expr {$estimated_cap / $guided_length}]
      dict lappend values estimated_res [expr {$estimated_res / $guided_length}]
    }
    if {$routed_length > 100 && [lindex $routed_layers $index] > 0.8 * $routed_length} {
      dict lappend values extracted_cap [expr {$extracted_cap / $routed_length}]
      dict lappend values extracted_res [expr {$extracted_res / $routed_length}]
    }
  }
  set line [format "  %-7s" $layer]
  dict for {key list} $values {
    set list [lsort -real $list]
    set median -
    if {[llength $list]} {
      set median [format %.4f [lindex $list [expr {[llength $list] / 2}]]]
    }
    append line [format "  %s %s (%d)" $key $median [llength $list]]
  }
  say $line
}

# Print the worst nets
say "worst long nets by extracted/estimated capacitance"
set ordered [lsort -real -decreasing -index 10 [lsearch -all -inline -not -index 1 $rows path]]
foreach row [lrange $ordered 0 9] {
  lassign $row name class routed_length guided_length routed_layers guided_layers routed_layer guided_layer \
    estimated_cap extracted_cap cap_ratio
  say [format "  %-55s %6.0f um routed, %6.0f guided, %s/%s, %6.1f fF estimated, %6.1f extracted, %.2f" \
    $name $routed_length $guided_length $routed_layer $guided_layer $estimated_cap $extracted_cap $cap_ratio]
}

# Print the nets of the path that the estimate misjudges most
set worst_row [lindex $path_rows 0]
foreach row $path_rows {
  if {[lindex $row 1] - [lindex $row 2] > [lindex $worst_row 1] - [lindex $worst_row 2]} {
    set worst_row $row
  }
}
say [format "nets of the path whose estimate is kindest, %.3f ns estimated, %.3f ns extracted" [lindex $worst_row 1] \
  [lindex $worst_row 2]]
foreach name [path_nets [lindex $worst_row 5]] {
  if {[dict exists $wanted $name]} {
    set row [lsearch -inline -exact -index 0 $rows $name]
    lassign $row name class routed_length guided_length routed_layers guided_layers routed_layer guided_layer \
      estimated_cap extracted_cap cap_ratio estimated_res extracted_res
    say [format "  %-55s %6.0f um routed, %6.0f guided, %6.1f/%6.1f fF, %6.0f/%6.0f ohm" $name $routed_length \
      $guided_length $estimated_cap $extracted_cap $estimated_res $extracted_res]
  }
}

# Judge the estimate, which must not be kinder than extraction on any path, nor on the typical long net. Single
# long nets may extract above their estimate, since the spacing to their neighbours varies along a bus.
set slack_tolerance 0.05
set long_ratios {}
foreach row $rows {
  if {[lindex $row 1] ne "path"} {
    lappend long_ratios [lindex $row 10]
  }
}
set long_ratios [lsort -real $long_ratios]
set median [lindex $long_ratios [expr {[llength $long_ratios] / 2}]]
set covered 0
foreach ratio $long_ratios {
  if {$ratio <= 1.0} {
    incr covered
  }
}
set share [expr {double($covered) / [llength $long_ratios]}]
set kindest -1e9
set kinder 0
foreach row $path_rows {
  set difference [expr {[lindex $row 1] - [lindex $row 2]}]
  set kindest [expr {max($kindest, $difference)}]
  if {$difference > $slack_tolerance} {
    incr kinder
  }
}
say [format "path slack estimated minus extracted: worst %.3f ns, %d of %d paths over %.0f ps" $kindest $kinder \
  [llength $path_rows] [expr {$slack_tolerance * 1000}]]
set failed 0
say [format "long nets: median capacitance ratio %.2f, %.0f%% at or below 1.0" $median [expr {$share * 100}]]
if {$median > 1.0} {
  say [format "FAIL median capacitance ratio %.2f over 1.0 on the long nets" $median]
  set failed 1
}
if {$kinder > 0} {
  say "FAIL $kinder paths estimated more than [expr {$slack_tolerance * 1000}] ps kinder than extracted"
  set failed 1
}
if {$failed} {
  exit 1
}
say [format "PASS median capacitance ratio %.2f on the long nets, no path estimated kinder than extracted" $median]
