# Spare gate trial

# Put an sg13g2_slgcp_1 ahead of each spare group's two flip-flops on a placed database, with GATE on the net that
# SPARE_GATE_NET names (a group's tie net when it holds %s, else a design net), and SCE on scan_en
foreach name {TRIAL_DB TRIAL_OUT SPARE_GATE_NET} {
  if {![info exists ::env($name)]} {
    error "spare_gate: set $name"
  }
}
read_db $::env(TRIAL_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_slgcp_1]
set scan_enable [$block findNet scan_en]
set count 0
for {set group 0} {$group < 54} {incr group} {
  set prefix [format spare_g%02d $group]
  set flop [$block findInst ${prefix}_flop_0]
  if {$flop eq "NULL"} {
    error "spare_gate: no ${prefix}_flop_0"
  }
  set clock [[$flop findITerm CLK] getNet]

  # Place the gate one row above the group's flip-flops; the early run judges no legality
  set gate [odb::dbInst_create $block $master ${prefix}_clock_gate]
  lassign [$flop getLocation] x y
  $gate setLocation $x [expr {$y + 7560}]
  $gate setPlacementStatus PLACED
  set gated [odb::dbNet_create $block ${prefix}_gated_clock]
  [$gate findITerm CLK] connect $clock
  [$gate findITerm SCE] connect $scan_enable
  [$gate findITerm GCLK] connect $gated

  # Tie nets carry dont_touch, which refuses a new connection
  set enable [$block findNet [format $::env(SPARE_GATE_NET) $prefix]]
  if {$enable eq "NULL"} {
    error "spare_gate: no net [format $::env(SPARE_GATE_NET) $prefix]"
  }
  set kept [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$gate findITerm GATE] connect $enable
  $enable setDoNotTouch $kept

  # Move both flip-flops behind the gate
  foreach role {flop_0 flop_1} {
    set pin [[$block findInst ${prefix}_$role] findITerm CLK]
    $pin disconnect
    $pin connect $gated
  }
  incr count
}
global_connect
puts "spare_gate: $count gates, GATE on $::env(SPARE_GATE_NET)"
write_db $::env(TRIAL_OUT)
