# Held-wire routing of an ECO's nets

set block_start [clock seconds]

proc progress {step} {
  global block_start
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
  puts [format "eco_held_route: %s done at %d s, peak memory %.2f GB" \
    $step [expr {[clock seconds] - $block_start}] [expr {$peak / 1048576.0}]]
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_held_route: $name is not set"
  }
  return $::env($name)
}

source [file join [file dirname [info script]] eco_shapes.tcl]

# Read the patched layout from its DEF. Opened from the database, the
# router crashed on the special signal nets.
foreach lef [concat [list [setting ECO_TECH_LEF]] [setting ECO_LEFS]] {
  read_lef $lef
}
read_def [setting ECO_DEF_IN]
set block [ord::get_db_block]
progress "reading"

# Name the nets to route
set routed {}
set input [open [setting ECO_NETS]]
foreach name [split [string trim [read $input]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_held_route: the DEF has no net $name"
  }
  dict set routed $name 1
}
close $input
puts "eco_held_route: [dict size $routed] nets to route"

# Map the new and resized cells' keep-outs
set input [open [setting ECO_CELLS]]
set new_cells [map_cells $block [split [string trim [read $input]] "\n"]]
close $input
puts "eco_held_route: $new_cells new or resized cells, [dict size $keepouts] layer bins under them"

# Hold every other wired net as it stands. ECO_HOLD "dont_touch" keeps its
# wiring as ordinary wiring on a dont-touch net, which the router checks
# every rule against; "special" makes the net special, its wiring special
# wires, which the router checks no corner-to-corner spacing against (34,
# 88 and 1 marks on M2, M3 and M4 in the seventh ECO run, runs/eco1.rst).
# The router may still reroute a dont-touch net in a region with
# violations, so the seven clock nets that carry a non-default rule stay
# special: read from the DEF, three of them broke their rule's spacing to
# the supply rails, and the router rerouted six of them and 38 more held
# nets around them (eighth ECO run). Free each net whose wiring overlaps a
# new cell on a layer that the cell draws on, and route it with the ECO's:
# a held wire there shorts to the cell's pins or inner metal, and the
# router does not check held wires against the cells under them.
set hold [setting ECO_HOLD]
if {$hold ni {dont_touch special}} {
  error "eco_held_route: ECO_HOLD is '$hold', not dont_touch or special"
}
set held 0
set shape_count 0
set unwired {}
set freed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  if {[dict exists $routed $name]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    continue
  }
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired $name
    }
    continue
  }
  set shapes [wire_shapes $wire]
  set crossing [wire_crossings $shapes 1]
  if {[llength $crossing]} {
    puts "eco_held_route: freeing $name, which crosses [lindex $crossing 0 0] on [lindex $crossing 0 1]"
    odb::dbWire_destroy $wire
    dict set routed $name 1
    lappend freed $name
    continue
  }
  if {$hold eq "dont_touch" && [$net getNonDefaultRule] eq "NULL"} {
    $net setDoNotTouch 1
    incr shape_count [llength $shapes]
    incr held
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    switch -- [lindex $shape 0] {
      segment {
        lassign $shape - layer x1 y1 x2 y2
        odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 NONE
      }
      techvia - via {
        lassign $shape - via x y
        odb::dbSBox_create $special $via $x $y NONE
      }
    }
    incr shape_count
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco_held_route: $held nets held ([string map {_ -} $hold]), $shape_count shapes, [llength $freed] nets freed where they cross new cells"
set output [open [setting ECO_FREED] w]
puts $output [join $freed "\n"]
close $output
if {[llength $unwired]} {
  error "eco_held_route: [llength $unwired] unwired nets are not among those to route: [join [lrange $unwired 0 9] {, }]"
}
progress "holding"

# Keep the named nets off the corners of held wires that the database
# check marked in earlier rounds
set marked 0
if {[info exists ::env(ECO_KEEPOUTS)] && [file exists $::env(ECO_KEEPOUTS)]} {
  set tech [[ord::get_db] getTech]
  set input [open $::env(ECO_KEEPOUTS)]
  foreach line [split [string trim [read $input]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer x1 y1 x2 y2
    odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    incr marked
  }
  close $input
}
puts "eco_held_route: $marked keep-outs at marked corners"

# Route the named nets
set_thread_count [setting ECO_ROUTE_THREADS]
set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
global_route -allow_congestion -verbose
progress "global routing"
detailed_route -output_drc [setting ECO_DRC_REPORT] {*}[setting ECO_ROUTE_ARGS]
progress "detailed routing"

# Write the routed nets
write_def [setting ECO_DEF_OUT]
progress "writing"
