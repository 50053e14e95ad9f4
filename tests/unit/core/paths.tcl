# Worst slack by register group

# Print the worst slack of each start and end register pair among the paths,
# with bit indices and flop suffixes removed, and return the worst slack, or
# the given bound when no path qualifies.
proc report_register_groups {paths prefix bound} {
  set worst $bound
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if {![string match $prefix* $start] && ![string match $prefix* $end]} {
      continue
    }
    foreach name {start end} {
      regsub -all {\[[0-9]+\]} [set $name] {} $name
      regsub {\$.*$} [set $name] {} $name
      regsub {/(CLK|D|Q)$} [set $name] {} $name
    }
    set key "$start -> $end"
    set slack [get_property $path slack]
    if {![info exists group_slack($key)] || $slack < $group_slack($key)} {
      set group_slack($key) $slack
    }
    incr group_count($key)
    if {$slack < $worst} {
      set worst $slack
    }
  }
  set rows {}
  foreach key [array names group_slack] {
    lappend rows [list $group_slack($key) $group_count($key) $key]
  }
  puts [format "%8s %5s  %s" slack paths "start -> end"]
  foreach row [lsort -real -index 0 $rows] {
    puts [format "%8.3f %5d  %s" {*}$row]
  }
  return $worst
}
