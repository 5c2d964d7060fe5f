# Delay cell in the clock trunk

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the trunk buffer that the clock port drives
set port_net [[$block findBTerm clk_core] getNet]
set first ""
foreach iterm [$port_net getITerms] {
  if {[string match clk_trunk_* [[$iterm getInst] getName]]} {
    set first [$iterm getInst]
  }
}
if {$first eq ""} {
  error "trunk_delay: the clock port drives no clk_trunk_* buffer"
}

# Put an HB4xp67 between it and the rest of the trunk. Its name keeps the
# trunk prefix, so that the check still reads an unbroken trunk.
set net [[$first findITerm Y] getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set delay [odb::dbInst_create $block [$db findMaster HB4xp67_ASAP7_75t_L] clk_trunk_fault_delay]
[$delay findITerm A] connect $net
set delayed [odb::dbNet_create $block clk_trunk_fault_net]
$delayed setSigType CLOCK
[$delay findITerm Y] connect $delayed
lassign [$first getLocation] x y
$delay setLocation $x $y
$delay setPlacementStatus PLACED
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $delayed
}
puts "trunk_delay: HB4xp67 after [$first getName], ahead of [llength $loads] loads"
write_db $::env(FAULT_OUT)
