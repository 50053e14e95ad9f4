# Standard-cell area by kind

set project [file normalize [file join [file dirname [info script]] ..]]
set final_dir $project/build/flow/palette_ep
set databases [expr {[info exists ::env(AREA_DB)] ? $::env(AREA_DB) : "$final_dir/6_final.odb"}]
set synth_netlist [expr {[info exists ::env(AREA_SYNTH)] ? $::env(AREA_SYNTH) : "$final_dir/1_synth.v"}]
set csv_file [expr {[info exists ::env(AREA_CSV)] ? $::env(AREA_CSV) : ""}]

proc say {message} {
  puts "area_account: $message"
  flush stdout
}

proc fail_now {message} {
  say "FAIL $message"
  exit 1
}

source $project/scripts/cell_kinds.tcl

# Read the synthesized cells
say "reading $synth_netlist"
if {![file isfile $synth_netlist]} {
  fail_now "$synth_netlist does not exist"
}
set synthesized [read_synthesized $synth_netlist]
if {[dict size $synthesized] == 0} {
  fail_now "$synth_netlist holds no cells"
}
say "[dict size $synthesized] cells in the synthesized netlist"

set apart {fill SRAMs}
set table_kinds {}
foreach kind $kinds {
  if {$kind ni $apart} {
    lappend table_kinds $kind
  }
}
lappend table_kinds resizing

proc area_of {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}

# Account for one database
proc account {path} {
  global synthesized kinds apart
  say "reading $path"
  if {![file isfile $path]} {
    fail_now "$path does not exist"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail_now "cannot read $path: $message"
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    fail_now "$path holds no block"
  }
  set block [[$db getChip] getBlock]

  set cells [dict create]
  set areas [dict create]
  foreach kind [concat $kinds resizing] {
    dict set cells $kind 0
    dict set areas $kind 0.0
  }
  set unmatched {}
  set ambiguous {}
  set grown 0
  set grown_area 0.0
  set shrunk 0
  set shrunk_area 0.0
  set foreign 0
  set matched 0
  set measured 0.0
  set gate_cells [dict create synthesis 0 tree 0 spares 0]
  set gate_areas [dict create synthesis 0.0 tree 0.0 spares 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    set type [$master getType]
    set name [string map {\\ ""} [$inst getName]]
    set area [area_of $master]
    if {$type ne "CORE_SPACER" && $type ne "BLOCK"} {
      set measured [expr {$measured + $area}]
    }

    # Role of a synthesized cell, by its synthesized master
    set role ""
    set reference $master
    if {[dict exists $synthesized $name] && $type ne "BLOCK"} {
      incr matched
      set original [dict get $synthesized $name]
      set role [synthesized_role $original]

      # Take the scan twin as the reference once the flop has been replaced
      set family [regsub {_[0-9]+$} $cell ""]
      if {$family ne [regsub {_[0-9]+$} $original ""]} {
        regsub {^sg13g2_df} $original sg13g2_sdf twin
        regsub {^sg13g2_lgcp} $twin sg13g2_slgcp twin
        if {[regsub {_[0-9]+$} $twin ""] eq $family} {
          set original $twin
        } else {
          incr foreign
        }
      }
      set reference [$db findMaster $original]
      if {$reference eq "NULL"} {
        fail_now "$path has no master $original for $name"
      }
    }

    set kind [single_kind [kinds_of $name $cell $type $role [on_clock_net $inst]] $name $cell unmatched ambiguous]
    if {$kind eq ""} {
      continue
    }

    # Count a synthesized cell at its synthesized size and the change under resizing
    set base [area_of $reference]
    dict incr cells $kind
    dict set areas $kind [expr {[dict get $areas $kind] + $base}]

    # Split the clock gates by origin: synthesis, the tree's copies and the spare pairs' gates, both tree cells
    if {$kind eq "clock gates"} {
      set origin [expr {$role eq "clock gate" ? "synthesis" : [regexp {^clock_gate_spare_g[0-9]+$} $name] ? "spares" \
        : "tree"}]
      dict incr gate_cells $origin
      dict set gate_areas $origin [expr {[dict get $gate_areas $origin] + $base}]
    }
    set change [expr {$area - $base}]
    if {$change != 0.0} {
      dict incr cells resizing
      dict set areas resizing [expr {[dict get $areas resizing] + $change}]
      if {$change > 0} {
        incr grown
        set grown_area [expr {$grown_area + $change}]
      } else {
        incr shrunk
        set shrunk_area [expr {$shrunk_area - $change}]
      }
    }
  }

  # Fail on any instance that no rule or more than one rule claims
  if {[llength $unmatched] > 0} {
    say "FAIL [llength $unmatched] instances match no kind in $path: [join [lrange $unmatched 0 4] {, }]"
  }
  if {[llength $ambiguous] > 0} {
    say "FAIL [llength $ambiguous] instances match more than one kind in $path: [join [lrange $ambiguous 0 4] {, }]"
  }
  if {[llength $unmatched] + [llength $ambiguous] > 0} {
    exit 1
  }

  # Sizing keeps a cell's function, so many cells of another function mean another netlist
  if {$foreign > 0.01 * $matched} {
    fail_now "$foreign of $matched synthesized cells in $path carry another function"
  }

  # Check that the kinds add up to the placed cell area
  set total 0.0
  dict for {kind area} $areas {
    if {$kind ni $apart} {
      set total [expr {$total + $area}]
    }
  }
  if {abs($total - $measured) > 0.01} {
    fail_now [format "the kinds of %s add up to %.2f um2, the cells to %.2f um2" $path $total $measured]
  }
  say [format "%s: %d synthesized cells resized, %d grew by %.1f um2 and %d shrank by %.1f um2, %d with another function" \
    [file tail $path] [dict get $cells resizing] $grown $grown_area $shrunk $shrunk_area $foreign]
  say [format "%s: clock gates %d from synthesis (%.1f um2), %d made by the tree (%.1f um2), %d on spare pairs\
    (%.1f um2)" [file tail $path] [dict get $gate_cells synthesis] [dict get $gate_areas synthesis] \
    [dict get $gate_cells tree] [dict get $gate_areas tree] [dict get $gate_cells spares] [dict get $gate_areas spares]]
  odb::dbDatabase_destroy $db
  return [list $cells $areas $total]
}

set results {}
foreach path $databases {
  lappend results [file rootname [file tail $path]] [account $path]
}
say "resizing covers synthesized cells only, since an added cell's first master is not kept in the database"

# Print one table for a database, or kinds against databases for several
set stages [dict keys $results]
if {[llength $stages] == 1} {
  lassign [dict get $results [lindex $stages 0]] cells areas total
  puts [format "%-22s %8s %12s %7s" kind cells "area um2" share]
  foreach kind $table_kinds {
    puts [format "%-22s %8d %12.1f %6.1f%%" $kind [dict get $cells $kind] [dict get $areas $kind] \
      [expr {100.0 * [dict get $areas $kind] / $total}]]
  }
  puts [format "%-22s %8s %12.1f %6.1f%%" total "" $total 100.0]
  foreach kind $apart {
    puts [format "%-22s %8d %12.1f" "$kind (apart)" [dict get $cells $kind] [dict get $areas $kind]]
  }
} else {
  puts -nonewline [format "%-22s" "area um2"]
  foreach stage $stages {
    puts -nonewline [format " %17s" $stage]
  }
  puts ""
  foreach kind [concat $table_kinds total $apart] {
    puts -nonewline [format "%-22s" $kind]
    foreach stage $stages {
      lassign [dict get $results $stage] cells areas total
      set value [expr {$kind eq "total" ? $total : [dict get $areas $kind]}]
      puts -nonewline [format " %17.1f" $value]
    }
    puts ""
  }
  puts -nonewline [format "%-22s" "cells"]
  foreach stage $stages {
    puts -nonewline [format " %17s" $stage]
  }
  puts ""
  foreach kind [concat $table_kinds $apart] {
    puts -nonewline [format "%-22s" $kind]
    foreach stage $stages {
      puts -nonewline [format " %17d" [dict get [lindex [dict get $results $stage] 0] $kind]]
    }
    puts ""
  }
}

# Write the account as CSV
if {$csv_file ne ""} {
  set handle [open $csv_file w]
  puts $handle "database,kind,cells,area_um2"
  dict for {stage result} $results {
    lassign $result cells areas total
    foreach kind [concat $table_kinds $apart] {
      puts $handle [format "%s,%s,%d,%.3f" $stage $kind [dict get $cells $kind] [dict get $areas $kind]]
    }
    puts $handle [format "%s,total,,%.3f" $stage $total]
  }
  close $handle
  say "wrote $csv_file"
}

# Hold the spares to one count and area from the spare stage on, or else from the first stage that holds them.
# Revision B's stages ahead of 4_spares already hold the spare flops of revision A's netlist, without the gates.
set first [expr {"4_spares" in $stages ? "4_spares" : ""}]
set changed {}
foreach stage $stages {
  lassign [dict get $results $stage] cells areas
  set count [dict get $cells spares]
  set area [dict get $areas spares]
  if {$first eq "" && $count > 0} {
    set first $stage
  }
  if {$stage eq $first} {
    set first_count $count
    set first_area $area
    if {$count == 0} {
      fail_now "$stage holds no spare cell"
    }
  } elseif {[info exists first_count]} {
    if {$count != $first_count || abs($area - $first_area) > 0.01} {
      lappend changed [format "%s %d cells of %.1f um2" $stage $count $area]
    }
  } elseif {$count > 0} {
    say [format "spares: %s holds %d cells of %.1f um2 ahead of the spare stage" $stage $count $area]
  }
}
if {$first eq ""} {
  say "spares: none at any stage"
} elseif {[llength $changed]} {
  fail_now [format "spares: %s holds %d cells of %.1f um2, but %s" $first $first_count $first_area [join $changed {, }]]
} else {
  say [format "spares: %d cells of %.1f um2 at each stage from %s to %s" $first_count $first_area $first \
    [lindex $stages end]]
}
say "PASS, every instance falls in exactly one kind"
