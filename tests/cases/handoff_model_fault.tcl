# Model arcs that the hand-off check must refuse

lassign $argv library output input
set shift 0.100
puts "handoff_model_fault: damaging $library"

set channel [open $library]
set lines [split [read $channel] \n]
close $channel

# Move the shortest arc of the output later and the hold constraint of the input lower, by 100 ps each
set pin ""
set group ""
set table ""
set changed {}
set result {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
  regexp {^\s*(\w+)\([^)]*\) \{$} $line -> table
  if {[regexp {^\s*timing\(\) \{$} $line]} {
    set group ""
  }
  if {$pin eq $output && [string match {*sdf_cond : "shortest";*} $line]} {
    set group shortest
  }
  if {$pin eq $input && [string match {*timing_type : hold_rising;*} $line]} {
    set group hold
  }
  if {$group ne "" && $table in {cell_rise cell_fall rise_constraint fall_constraint}
    && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]} {
    set sign [expr {$group eq "shortest" ? 1 : -1}]
    set values [lmap value [split $values ,] {format %.5f [expr {$value + $sign * $shift}]}]
    set line $head[join $values ,]$tail
    lappend changed "$pin $group"
  }
  lappend result $line
}

# Expect both arcs to be found, or the test proves nothing
set changed [lsort -unique $changed]
if {$changed ne [lsort [list "$output shortest" "$input hold"]]} {
  puts "handoff_model_fault: arcs changed: $changed"
  exit 1
}
set channel [open $library w]
puts -nonewline $channel [join $result \n]
close $channel
puts "handoff_model_fault: $output shortest arc later and $input hold constraint lower by [format %.0f [expr {$shift * 1000}]] ps"
