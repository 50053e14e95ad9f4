# Palette-EP routing of a changed database

# Keep every guide as {layer via_layer box jumper connected}
proc saved_guides {} {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set kept {}
    foreach guide [$net getGuides] {
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] \
        [$guide isConnectedToTerm]]
    }
    dict set guides [$net getName] $kept
  }
  return $guides
}

# Give nets their saved guides back, with no congestion mark, leaving out the nets named in skipped
proc restore_guides {guides skipped} {
  set block [ord::get_db_block]
  dict for {name kept} $guides {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $skipped $name]} {
      continue
    }
    $net clearGuides
    foreach entry $kept {
      lassign $entry layer via_layer box jumper connected
      set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $connected
    }
  }
}

# Take every non-default rule off and return {net rule ...} to put back
proc rules_taken_off {} {
  set rule_nets {}
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rule_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  return $rule_nets
}
