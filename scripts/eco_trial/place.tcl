# ECO routing trial: one buffer on a small routed block

# Read the routed block named by ECO_TRIAL_ODB
read_db $::env(ECO_TRIAL_ODB)
set block [ord::get_db_block]
remove_fillers
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -clock M4-M7
set_routing_layers -signal M2-M7
global_route -start_incremental

# Find the first two-pin signal net between cells
set target ""
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
    set target $net
    break
  }
}
if {$target eq ""} {
  error "eco_trial: no two-pin net"
}
puts "eco_trial: buffering [$target getName]"

# Put a buffer ahead of its load, at the load's place
foreach iterm [$target getITerms] {
  if {[$iterm isInputSignal]} {
    set sink $iterm
  }
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_trial_buffer]
set buffered [odb::dbNet_create $block eco_trial_net]
$sink disconnect
$sink connect $buffered
[$buffer findITerm A] connect $target
[$buffer findITerm Y] connect $buffered
$buffer setLocation {*}[[$sink getInst] getLocation]
$buffer setPlacementStatus PLACED
global_connect

# Legalize the buffer alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $buffer} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clear the buffered net and route the change globally
odb::dbWire_destroy [$target getWire]
global_route -end_incremental
write_db $::env(ECO_TRIAL_OUT)/eco_trial_grt.odb
