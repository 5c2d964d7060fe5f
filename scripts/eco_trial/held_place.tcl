# ECO routing trial: buffers for held-wire routing

# Read the routed layout named by ECO_TRIAL_ODB
read_db $::env(ECO_TRIAL_ODB)
set block [ord::get_db_block]
set out $::env(ECO_TRIAL_OUT)
set wanted [expr {[info exists ::env(ECO_TRIAL_BUFFERS)] ? $::env(ECO_TRIAL_BUFFERS) : 20}]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$master eq "NULL"} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
}
if {$master eq "NULL"} {
  error "eco_trial: the layout's libraries have no BUFx2"
}
remove_fillers

# Take every hundredth wired signal net between cells, by name
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getBTerms]]} {
    continue
  }
  if {[llength [$net getITerms]] >= 2} {
    lappend candidates [$net getName]
  }
}
set candidates [lsort $candidates]
set step [expr {max(1, [llength $candidates] / $wanted)}]

# Put a buffer ahead of one load of each
set changed {}
set buffers {}
for {set index 0} {$index < $wanted} {incr index} {
  set net [$block findNet [lindex $candidates [expr {$index * $step}]]]
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink $iterm
    }
  }
  set buffer [odb::dbInst_create $block $master eco_trial_buffer$index]
  set buffered [odb::dbNet_create $block eco_trial_net$index]
  $sink disconnect
  $sink connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[[$sink getInst] getLocation]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  lappend changed [$net getName] [$buffered getName]
}
global_connect

# Legalize the buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $buffers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clear the changed nets and write the patched layout
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set output [open $out/eco_trial_nets.txt w]
puts $output [join $changed "\n"]
close $output
write_db $out/eco_trial_patched.odb
write_def $out/eco_trial_patched.def
puts "eco_trial: [llength $buffers] buffers placed, [llength $changed] nets to route"
