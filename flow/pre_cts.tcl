# Clock tree preparation

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Estimate clock wires with M5's RC, far below the platform's clock default
set_wire_rc -clock -layer M5

# Size each clock gate and clone by the flops it drives. The wrapper's ICGx2
# takes about 84 ps into 30 flops at SS, with a 96 ps slew at TT against the
# 60 ps limit. The DC gates load the tree with 5.7 fF at their clock pin
# against 2.1 fF for the others, so they serve only the largest clusters.
set gate_sizes {6 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L 20 ICGx5_ASAP7_75t_L 1000000 ICGx8DC_ASAP7_75t_L}
set sized {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set flops 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr flops
    }
  }
  foreach {limit name} $gate_sizes {
    if {$flops <= $limit} {
      $inst swapMaster [$db findMaster $name]
      dict incr sized $name
      break
    }
  }
}
dict for {name count} $sized {
  puts "pre_cts: $count clock gates sized $name"
}

# Take the SRAMs' clock pins off their nets while the tree is built. The
# builder would otherwise give them a macro tree of their own that arrives
# well before the flops; post_cts.tcl joins each above its port gate.
set ::sram_clock_pins {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "pre_cts: took [llength $::sram_clock_pins] SRAM clock pins off the tree"

# Put the root at the middle of the clk_core sinks' bounding box, gates and
# ungated flops alike. The latest flop sets the target, and from the middle
# the farthest sink is nearer than from the sinks' centroid, which lies in
# the crowded north.
set port [$block findBTerm clk_core]
set port_net [$port getNet]
set sinks {}
set xs {}
set ys {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lappend sinks $iterm
  set box [[$iterm getInst] getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set xs [lsort -real $xs]
set ys [lsort -real $ys]
set root_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2.0 / $dbu}]
set root_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2.0 / $dbu}]
puts [format "pre_cts: %d clk_core sinks, root at (%.1f, %.1f) um" [llength $sinks] $root_x $root_y]

# Lead the trunk east along the south edge, under the west bank column,
# then north in the channel between that column and the chroma pair, then
# east to the root. Trunk buffers may not sit on a macro.
set core [$block getCoreArea]
set die_x [expr {[[$block getDieArea] dx] / double($dbu)}]
set west_edge 0.0
set south_macro_edge $die_x
foreach inst $macros {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] / double($dbu)}]
  set x_max [expr {[$box xMax] / double($dbu)}]
  if {$x_max < $die_x / 3.0} {
    set west_edge [expr {max($west_edge, $x_max)}]
  } elseif {[$box yMin] / double($dbu) < 10.0} {
    set south_macro_edge [expr {min($south_macro_edge, $x_min)}]
  }
}
set channel_x [expr {($west_edge + $south_macro_edge) / 2.0}]
set south_y [expr {[$core yMin] / double($dbu) + 3.0}]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set waypoints [list $port_x $south_y $channel_x $south_y $channel_x $root_y $root_x $root_y]
puts [format "pre_cts: trunk by (%.1f, %.1f), (%.1f, %.1f), (%.1f, %.1f) to (%.1f, %.1f) um" {*}$waypoints]

# Place a buffer at the port and then one every trunk_step along the path,
# the last at the root
set trunk_step 107.0
set positions {}
set travelled 0.0
set next_stop 0.0
set from_x [lindex $waypoints 0]
set from_y [lindex $waypoints 1]
foreach {to_x to_y} [lrange $waypoints 2 end] {
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  while {$next_stop <= $travelled + $length - 1.0} {
    set fraction [expr {($next_stop - $travelled) / max($length, 1e-6)}]
    lappend positions [expr {$from_x + $fraction * ($to_x - $from_x)}] [expr {$from_y + $fraction * ($to_y - $from_y)}]
    set next_stop [expr {$next_stop + $trunk_step}]
  }
  set travelled [expr {$travelled + $length}]
  set from_x $to_x
  set from_y $to_y
}
lappend positions $root_x $root_y

foreach {x y} $positions {
  foreach inst $macros {
    set box [$inst getBBox]
    if {$x * $dbu > [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
      error [format "pre_cts: trunk buffer at (%.1f, %.1f) um falls on [$inst getName]" $x $y]
    }
  }
}

# Chain the trunk buffers from the port; the last one is the tree's root
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set net $port_net
set index 0
foreach {x y} $positions {
  set buffer [odb::dbInst_create $block $trunk_master "clk_trunk_$index"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "clk_trunk_net$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "pre_cts: clk_trunk_$index at (%.1f, %.1f) um" $x $y]
  incr index
}
set ::clock_root_net [$net getName]

# Estimate a clock pin's load from its cell, in fF
proc clock_pin_load {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[regexp {^ICG.*DC_} $master]} {
    return 5.75
  } elseif {[regexp {^ICG} $master]} {
    return 2.13
  } elseif {[regexp {^BUF} $master]} {
    return 2.34
  }
  return 0.47
}

source $::env(PROJECT_ROOT)/flow/clusters.tcl

# Keep a buffer's spot at least margin um from every macro, moving it past
# the nearest edge that leaves it clear of the others and inside the core
proc clear_of_macros {x y margin} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set limits [list [expr {[$core xMin] / double($dbu) + 1.0}] [expr {[$core yMin] / double($dbu) + 1.0}] \
    [expr {[$core xMax] / double($dbu) - 1.0}] [expr {[$core yMax] / double($dbu) - 1.0}]]
  set boxes {}
  foreach inst $::clock_macros {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu) - $margin}] [expr {[$box yMin] / double($dbu) - $margin}] \
      [expr {[$box xMax] / double($dbu) + $margin}] [expr {[$box yMax] / double($dbu) + $margin}]]
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set inside {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set inside $box
        break
      }
    }
    if {$inside eq ""} {
      return [list $x $y]
    }
    lassign $inside x0 y0 x1 y1
    set exits [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    set best ""
    foreach exit [lsort -real -index 0 $exits] {
      lassign $exit distance ex ey
      lassign $limits cx0 cy0 cx1 cy1
      if {$ex < $cx0 || $ex > $cx1 || $ey < $cy0 || $ey > $cy1} {
        continue
      }
      set clear 1
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$ex > $bx0 && $ex < $bx1 && $ey > $by0 && $ey < $by1} {
          set clear 0
        }
      }
      if {$best eq ""} {
        set best [list $ex $ey]
      }
      if {$clear} {
        return [list $ex $ey]
      }
    }
    lassign $best x y
  }
  return [list $x $y]
}

# Drive each group of pins from a new buffer at the group's centroid, and
# return the new buffers' input pins as points
proc drive_groups {groups master_name level margin} {
  set master [[ord::get_db] findMaster $master_name]
  set inputs {}
  set index 0
  foreach group $groups {
    lassign [clear_of_macros {*}[group_centroid $group] $margin] x y
    set buffer [drive_group $group $master "clk_${level}_$index" "clk_${level}_net$index" $x $y]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend inputs [list [$buffer findITerm A] $x $y 2.34]
    incr index
  }
  return $inputs
}

set ::clock_macros $macros

# Build the tree below the root from the leaves up, each buffer loaded to
# about 45 fF, so that slews stay near 40 ps at SS. The builder's binary
# tree took six buffered levels, 212 ps, to reach about 3,600 gates and
# ungated flops, against 130 ps in the budget.
#
# Leaf and level-2 buffers sit with their sinks, 1 um off the macros, so
# that a branch in the chroma pair's 10 um channel is driven from inside
# it. Pushed out of the channel, a level-2 buffer fed its leaves out and
# back across a macro and made the latest flop 10 ps late. Levels 3 and up
# keep 6 um, because a level-4 buffer in the channel overflowed global
# routing there.
set points {}
set ungated {}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set point [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [clock_pin_load $iterm]]
  if {[regexp {^ICG} [[[$iterm getInst] getMaster] getName]]} {
    lappend points $point
  } else {
    lappend ungated $point
  }
}

# Put a buffer level in front of the ungated flops, where the gated ones have
# their clock gate. Without it the ungated flops, among them most port
# registers, arrived a gate's delay before the mean of all flops, and the
# earliest port registers lay 47.6 ps before it against a 45.45 ps window.
set flop_groups [split_points $ungated 24 20.0 20.0]
lappend points {*}[drive_groups $flop_groups BUFx4f_ASAP7_75t_SL flops 1.0]
puts "pre_cts: [llength $flop_groups] buffers in front of [llength $ungated] ungated flops"
set leaves [split_points $points 24 24.0 45.0]
set inputs [drive_groups $leaves BUFx12f_ASAP7_75t_SL leaf 1.0]
puts "pre_cts: [llength $leaves] leaf buffers for [llength $points] gates and ungated flops"
set level 2
while {1} {
  set groups [split_points $inputs 8 1000.0 45.0]
  if {[llength $groups] == 1} {
    break
  }
  set inputs [drive_groups $groups BUFx16f_ASAP7_75t_SL level$level [expr {$level == 2 ? 1.0 : 6.0}]]
  puts "pre_cts: [llength $groups] level $level buffers"
  incr level
}
foreach point $inputs {
  [lindex $point 0] connect [$block findNet $::clock_root_net]
}
global_connect
puts "pre_cts: $::clock_root_net drives [llength $inputs] buffers"

# Leave only the clk_apb tree to the builder
set apb_net [[$block findBTerm clk_apb] getNet]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL} \
  -clk_nets [list [$apb_net getName]]]
puts "pre_cts: CTS_ARGS $::env(CTS_ARGS)"
