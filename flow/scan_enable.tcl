# Scan enable tree

# scan_en reaches every scan flop's SE pin and every clock gate's SE pin,
# about 16,700 pins over the whole die. Left to repair_design, the pins at
# the far clones saw 0.341 ns of slew at SS after extraction, against
# 0.32 ns. Build the tree here instead, from the placed pins up: a leaf
# buffer for each group of pins within 30 um, so that a clone's SE pin
# shares its buffer with the flops around it, and levels of fanout 8 above.

set scan_enable_leaf_pins 32
set scan_enable_leaf_span_um 30.0
set scan_enable_leaf_load_ff 45.0
set scan_enable_level_fanout 8
set scan_enable_level_load_ff 40.0
set scan_enable_se_load_ff 0.6
set scan_enable_buffer_load_ff 1.5

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

source $::env(PROJECT_ROOT)/flow/clusters.tcl

# Drive each group from a new buffer at its centroid, and return the new
# buffers' input pins as points
proc scan_enable_drive {groups master_name level input_load} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "scan_enable: no master $master_name"
  }
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [group_centroid $group] x y
    set buffer [drive_group $group $master "scan_enable_${level}_$index" "scan_enable_${level}_net$index" $x $y]
    lappend inputs [list [$buffer findITerm A] $x $y $input_load]
    incr index
  }
  return $inputs
}

# Collect the SE pins on the port's net
set port [$block findBTerm scan_en]
if {$port eq "NULL"} {
  error "scan_enable: no scan_en port"
}
set root_net [$port getNet]

# Start below the input port buffer, if one is there
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
if {[llength $sinks] == 1} {
  set first [[lindex $sinks 0] getInst]
  if {[string match BUF* [[$first getMaster] getName]]} {
    set root_net [[$first findITerm Y] getNet]
  }
}
# Collect the SE pins, through the buffers that timing-driven global
# placement left on the net, and remove those buffers
proc scan_enable_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend sinks {*}[scan_enable_sinks $output]
        odb::dbNet_destroy $output
      }
      lappend ::scan_enable_removed $inst
      continue
    }
    if {[[$iterm getMTerm] getName] ne "SE"} {
      error "scan_enable: scan_en reaches [$inst getName]/[[$iterm getMTerm] getName], not an SE pin"
    }
    lappend sinks $iterm
  }
  return $sinks
}
set ::scan_enable_removed {}
set sinks [scan_enable_sinks $root_net]
foreach inst $::scan_enable_removed {
  odb::dbInst_destroy $inst
}
puts "scan_enable: removed [llength $::scan_enable_removed] buffers of global placement"
set points {}
foreach iterm $sinks {
  $iterm connect $root_net
  set box [[$iterm getInst] getBBox]
  lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $scan_enable_se_load_ff]
}
if {[llength $points] < 1000} {
  error "scan_enable: only [llength $points] SE pins on [$root_net getName]"
}

# Build the leaves, then the levels up to a single buffer at the port
set leaves [split_points $points $scan_enable_leaf_pins $scan_enable_leaf_span_um $scan_enable_leaf_load_ff]
set inputs [scan_enable_drive $leaves BUFx4f_ASAP7_75t_L leaf $scan_enable_buffer_load_ff]
puts "scan_enable: [llength $leaves] leaf buffers for [llength $points] SE pins"
set level 2
while {[llength $inputs] > 1} {
  set groups [split_points $inputs $scan_enable_level_fanout 1000.0 $scan_enable_level_load_ff]
  set inputs [scan_enable_drive $groups BUFx12f_ASAP7_75t_L level$level $scan_enable_buffer_load_ff]
  puts "scan_enable: [llength $groups] level $level buffers"
  incr level
}
[lindex $inputs 0 0] connect $root_net
global_connect
