# Cell kinds by name

# Read the synthesized cells, by instance name
proc read_synthesized {path} {
  set handle [open $path]
  set synthesized [dict create]
  foreach {- cell name} [regexp -all -line -inline {^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\($} [read $handle]] {
    dict set synthesized $name $cell
  }
  close $handle
  return $synthesized
}

# Role of a synthesized cell, by its synthesized master
proc synthesized_role {cell} {
  switch -regexp $cell {
    {^sg13g2_tie} { return tie }
    {^sg13g2_s?df} { return flop }
    {^sg13g2_s?lgcp} { return "clock gate" }
    default { return logic }
  }
}

# Whether an input of the instance sits on a clock net
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Kinds in table order, each with the rule that claims an instance. A rule sees the instance name, its master,
# the master type, the role of a synthesized cell, whether an input sits on a clock net and whether the name is a
# spare's.
set resizer_names {^(fanout|wire|load_slew|max_cap|rebuffer|split|clone)[0-9]+$}
set rules {
  spares               {$spare}
  logic                {!$spare && $role eq "logic"}
  flops                {!$spare && ($role eq "flop" || [regexp {^scan_(in|out)_gate_[0-9]+$} $name])}
  "tie cells"          {!$spare && [regexp {^sg13g2_tie(hi|lo)$} $cell]}
  "clock gates"        {($role eq "clock gate" || ([regexp {^clock_gate_} $name] && [regexp {^sg13g2_s?lgcp_} $cell]))
                        && ![regexp {^clock_gate_spare_g[0-9]+$} $name]}
  "spare clock gates"  {[regexp {^clock_gate_spare_g[0-9]+$} $name] && [regexp {^sg13g2_s?lgcp_} $cell]}
  "clock tree buffers" {[regexp {^(clkbuf|clkinv|clkload|delaybuf)_} $name] || ([regexp $resizer_names $name] && $on_clock)}
  "SRAM clock buffers" {[regexp {^sram_clock_buffer_[0-9]+$} $name]}
  "clock sink buffers" {[regexp {^(clock_(sink|slew|split)|macro_clock)(_[0-9]+)*_buffer_[0-9]+$} $name]}
  "repair buffers"     {[regexp $resizer_names $name] && !$on_clock}
  "hold buffers"       {[regexp {^hold[0-9]+$} $name]}
  "channel buffers"    {[regexp {^(route_)?channel_buffer_[0-9]+$} $name]}
  "port buffers"       {[regexp {^(input|output)[0-9]+$} $name] || [regexp {^port_buffer_[0-9]+$} $name]}
  "fanout splits"      {[regexp {^fanout_split_[0-9]+$} $name]}
  "SRAM output buffers" {[regexp {^sram_output_buffer_[0-9]+$} $name]}
  "antenna buffers"    {[regexp {^antenna_[0-9]+_buffer_[0-9]+$} $name]}
  "antenna diodes"     {$type eq "CORE_ANTENNACELL"}
  taps                 {$type eq "CORE_WELLTAP"}
  fill                 {$type eq "CORE_SPACER"}
  SRAMs                {$type eq "BLOCK"}
}
set kinds [dict keys $rules]

# Match one instance against every rule
proc kinds_of {name cell type role on_clock} {
  global rules resizer_names
  set spare [string match spare_* $name]
  set found {}
  dict for {kind rule} $rules {
    if {[expr $rule]} {
      lappend found $kind
    }
  }
  return $found
}

# Return the one kind found for an instance, or note it in the caller's list of unmatched or ambiguous instances
# and return an empty string
proc single_kind {found name cell unmatched_list ambiguous_list} {
  upvar 1 $unmatched_list unmatched $ambiguous_list ambiguous
  if {[llength $found] == 0} {
    lappend unmatched "$name ($cell)"
    return ""
  }
  if {[llength $found] > 1} {
    lappend ambiguous "$name ($cell: [join $found {, }])"
    return ""
  }
  return [lindex $found 0]
}
