# Delay cells before one port register's clock

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set count [expr {[info exists ::env(FAULT_DELAYS)] ? $::env(FAULT_DELAYS) : 1}]

# Find the flop that drives scan_out[9], directly or through buffers
set net [[$block findBTerm {scan_out[9]}] getNet]
set flop ""
for {set step 0} {$step < 4 && $flop eq ""} {incr step} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    break
  }
  if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}
if {$flop eq ""} {
  error "port_register_delay: no flop drives scan_out\[9\]"
}

# Put HB4xp67 cells in series ahead of its clock pin
set clock [$flop findITerm CLK]
set net [$clock getNet]
lassign [$flop getLocation] x y
for {set index 1} {$index <= $count} {incr index} {
  set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] port_fault_delay$index]
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block port_fault_net$index]
  $net setSigType CLOCK
  [$delay findITerm Y] connect $net
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
}
$clock disconnect
$clock connect $net
puts "port_register_delay: $count HB4xp67 ahead of [$flop getName]/CLK"
write_db $::env(FAULT_OUT)
