# One port register clocked from the trunk's end

read_db $::env(FAULT_IN)
set block [ord::get_db_block]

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
  error "port_register_early: no flop drives scan_out\[9\]"
}

# Find the last trunk buffer, whose output feeds no other trunk buffer
set root ""
foreach inst [$block getInsts] {
  if {![string match clk_trunk_* [$inst getName]]} {
    continue
  }
  set feeds_trunk 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clk_trunk_* [[$iterm getInst] getName]]} {
      set feeds_trunk 1
    }
  }
  if {!$feeds_trunk} {
    set root $inst
  }
}
if {$root eq ""} {
  error "port_register_early: no clk_trunk_* buffer ends the trunk"
}

# Move the flop's clock pin onto the trunk's end
set clock [$flop findITerm CLK]
$clock disconnect
$clock connect [[$root findITerm Y] getNet]
puts "port_register_early: [$flop getName]/CLK now on [[$root findITerm Y] getNet] from [$root getName]"
write_db $::env(FAULT_OUT)
