# Pin order tables

set project [file normalize [file join [file dirname [info script]] ..]]
set database [expr {[info exists ::env(PIN_DB)] ? $::env(PIN_DB) : "$project/build/flow/palette_ep/6_final.odb"}]
set output [expr {[info exists ::env(PIN_TABLES)] ? $::env(PIN_TABLES) : "[file rootname $database]_pins.rst"}]
set revision [expr {[info exists ::env(PIN_REVISION)] ? $::env(PIN_REVISION) : "revision A"}]
set source_name [expr {[info exists ::env(PIN_SOURCE)] ? $::env(PIN_SOURCE) : [file tail $database]}]

proc say {message} {
  puts "pin_table: $message"
  flush stdout
}

proc fail_now {message} {
  say "FAIL $message"
  exit 1
}

proc microns {value} {
  return [format %.2f [expr {$value / 1000.0}]]
}

# Read the layout
say "reading $database"
if {![file isfile $database]} {
  fail_now "$database does not exist"
}
if {[catch {read_db $database} message]} {
  fail_now "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail_now "$database holds no design"
}
set die [$block getDieArea]
say "die [microns [$die xMax]] x [microns [$die yMax]] um"

# Sort every port onto the edge its pin touches
set edges [dict create west {} north {} east {} south {}]
set supplies {}
set faults 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }

  # Keep the supply straps apart
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[llength $boxes] == 0} {
      say "supply port $name has no pin shapes"
      incr faults
    }
    foreach box $boxes {
      lappend supplies [list [expr {([$box xMin] + [$box xMax]) / 2}] $name [[$box getTechLayer] getName] \
        [expr {[$box xMax] - [$box xMin]}] [$box yMin] [$box yMax]]
    }
    continue
  }

  if {[llength $boxes] != 1} {
    say "port $name has [llength $boxes] pin shapes, not 1"
    incr faults
    continue
  }
  set box [lindex $boxes 0]
  set touched {}
  if {[$box xMin] == [$die xMin]} {
    lappend touched west
  }
  if {[$box xMax] == [$die xMax]} {
    lappend touched east
  }
  if {[$box yMin] == [$die yMin]} {
    lappend touched south
  }
  if {[$box yMax] == [$die yMax]} {
    lappend touched north
  }
  if {[llength $touched] != 1} {
    say "port $name at [microns [$box xMin]], [microns [$box yMin]] um touches [llength $touched] die edges, not 1"
    incr faults
    continue
  }
  set edge [lindex $touched 0]
  set along [expr {$edge in {west east} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  dict lappend edges $edge [list $along $name [[$box getTechLayer] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
}
if {$faults > 0} {
  fail_now "$faults ports have no single pin on one edge"
}
if {[llength [concat {*}[dict values $edges]]] == 0} {
  fail_now "$database has no signal pins"
}

# Write one table per edge, in order along the edge
set lines {}
foreach {edge direction} {west "south to north" north "west to east" east "south to north" south "west to east"} {
  set pins [lsort -integer -index 0 [dict get $edges $edge]]
  if {[llength $pins] == 0} {
    say "$edge edge: no pins"
    continue
  }

  # Measure the pitch between neighbors
  set gaps {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    lappend gaps [expr {[lindex $pins $i 0] - [lindex $pins [expr {$i - 1}] 0]}]
  }
  if {[llength $gaps] == 0} {
    set pitch ""
  } elseif {[tcl::mathfunc::min {*}$gaps] == [tcl::mathfunc::max {*}$gaps]} {
    set pitch ", [microns [lindex $gaps 0]] um pitch"
  } else {
    set pitch ", [microns [tcl::mathfunc::min {*}$gaps]] to [microns [tcl::mathfunc::max {*}$gaps]] um pitch"
  }
  set first [microns [lindex $pins 0 0]]
  set last [microns [lindex $pins end 0]]
  say "$edge edge: [llength $pins] pins from $first to $last um$pitch"

  lappend lines ".. csv-table:: [string totitle $edge] edge of $revision, [llength $pins] pins$pitch, $direction\
    (scripts/pin_table.tcl on $source_name)"
  lappend lines "   :header: Pin, Layer, X (um), Y (um), Size (um)"
  lappend lines "   :widths: 30, 15, 15, 15, 25"
  lappend lines ""
  foreach pin $pins {
    lassign $pin along name layer x y width height
    lappend lines "   ``$name``, $layer, [microns $x], [microns $y], [microns $width] x [microns $height]"
  }
  lappend lines ""
}

# Write the supply straps, west to east
set supplies [lsort -integer -index 0 $supplies]
if {[llength $supplies] > 0} {
  say "supply: [llength $supplies] pin shapes from [microns [lindex $supplies 0 0]] to [microns [lindex $supplies end 0]] um"
  lappend lines ".. csv-table:: Supply pins of $revision, [llength $supplies] straps, west to east\
    (scripts/pin_table.tcl on $source_name)"
  lappend lines "   :header: Net, Layer, X (um), Width (um), Y from (um), Y to (um)"
  lappend lines "   :widths: 15, 15, 15, 15, 20, 20"
  lappend lines ""
  foreach supply $supplies {
    lassign $supply x name layer width low high
    lappend lines "   ``$name``, $layer, [microns $x], [microns $width], [microns $low], [microns $high]"
  }
  lappend lines ""
}

# Save the tables
if {[catch {
  set handle [open $output w]
  puts -nonewline $handle [join $lines \n]
  close $handle
} message]} {
  fail_now "cannot write $output: $message"
}
say "wrote the tables of [llength [$block getBTerms]] ports to $output"
