# Clocks behind the spare gates

# Rewire the GATE pins of spare gates 1 to 3 of a trial database to a live net, scan_mode and a tie-high net, then
# print the clocks that reach each gate's GCLK in one mode
foreach name {TRIAL_DB TRIAL_MODE} {
  if {![info exists ::env($name)]} {
    error "gate_clocks: set $name"
  }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach lib [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*_typ_1p20V_25C.lib] {
  read_liberty $lib
}
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]

# Take a clock gate of the design for reference, and its enable as the live net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match spare_* [$inst getName]]} {
    set reference [$inst getName]
    break
  }
}
set live [[[$block findInst $reference] findITerm GATE] getNet]
foreach {group net} [list spare_g01 [$live getName] spare_g02 scan_mode spare_g03 spare_g03_high] {
  set pin [[$block findInst ${group}_clock_gate] findITerm GATE]
  foreach touched [list [$pin getNet] [$block findNet $net]] {
    $touched setDoNotTouch 0
  }
  $pin disconnect
  $pin connect [$block findNet $net]
}

cd $::env(PROJECT_DIR)
read_sdc constraints/palette_ep_$::env(TRIAL_MODE).sdc
foreach {pin enable} [list $reference/GCLK "the design's enable" spare_g00_clock_gate/GCLK "the tie-low net" \
    spare_g01_clock_gate/GCLK "the design's enable" spare_g02_clock_gate/GCLK scan_mode \
    spare_g03_clock_gate/GCLK "tie-high"] {
  set clocks [lmap clock [get_property [get_pins $pin] clocks] {get_full_name $clock}]
  puts "gate_clocks: $::env(TRIAL_MODE) $pin (GATE on $enable): [expr {[llength $clocks] ? $clocks : "no clock"}]"
}
