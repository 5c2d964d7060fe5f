# Count ceiling ECO edit

# Sourced by flow/eco.tcl on the routed layout, after the fill is removed
# and the incremental global route has started. It adds the patch logic of
# eco/tnr_eco_count_max.sv, mapped by eco/synth.tcl, in front of existing
# registers and nets, and eight scan flops for COUNT_MAX and its frame copy.
# It removes no cell.

package require json

set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set eco_added {}
set eco_flops {}

proc eco_fail {message} {
  error "eco_count_max: $message"
}

# Find a cell or net by its netlist name, brackets escaped as in the layout
proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  global eco_block
  set inst [$eco_block findInst [eco_escape $name]]
  if {$inst eq "NULL"} {
    eco_fail "no cell $name"
  }
  return $inst
}

proc eco_net {name} {
  global eco_block
  set net [$eco_block findNet [eco_escape $name]]
  if {$net eq "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    eco_fail "[$inst getName]/$pin is unconnected"
  }
  return $net
}

proc eco_center {insts} {
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Instantiate a mapped patch module. Inputs and outputs map each port to
# its nets, bit 0 first; output nets are new and get their driver here.
proc eco_instantiate {module prefix connections location} {
  global eco_patch eco_block eco_db eco_added
  set body [dict get $eco_patch modules $module]
  set bit_nets {}
  dict for {port info} [dict get $body ports] {
    if {![dict exists $connections $port]} {
      eco_fail "$module port $port is not connected"
    }
    set nets [dict get $connections $port]
    if {[llength $nets] != [llength [dict get $info bits]]} {
      eco_fail "$module port $port has [llength [dict get $info bits]] bits, [llength $nets] nets given"
    }
    foreach bit [dict get $info bits] net $nets {
      if {![string is integer -strict $bit] || [dict exists $bit_nets $bit]} {
        eco_fail "$module port $port bit $bit is a constant or shared with another port"
      }
      dict set bit_nets $bit $net
    }
  }
  set index 0
  dict for {cell info} [dict get $body cells] {
    set master [$eco_db findMaster [dict get $info type]]
    if {$master eq "NULL"} {
      eco_fail "$module uses [dict get $info type], which the layout's libraries lack"
    }
    set inst [odb::dbInst_create $eco_block $master "${prefix}_[incr index]"]
    if {$inst eq "NULL"} {
      eco_fail "cannot create ${prefix}_$index"
    }
    dict for {pin bits} [dict get $info connections] {
      if {[llength $bits] != 1 || ![string is integer -strict [lindex $bits 0]]} {
        eco_fail "$module cell $cell pin $pin is tied to a constant"
      }
      set bit [lindex $bits 0]
      if {![dict exists $bit_nets $bit]} {
        dict set bit_nets $bit [odb::dbNet_create $eco_block "${prefix}_net$bit"]
      }
      [$inst findITerm $pin] connect [dict get $bit_nets $bit]
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend eco_added $inst
  }
  puts "eco_count_max: $module as $prefix, $index cells"
}

# Read the mapped patch and the patched netlist's register names
set input [open $::env(ECO_PATCH_NETLIST)]
set eco_patch [json::json2dict [read $input]]
close $input
set input [open $::env(ECO_SYNTH_NETLIST)]
set synthesized [read $input]
close $input
proc eco_register {pattern} {
  global synthesized
  set names [lsort -unique [regexp -all -inline "regs\\.$pattern\\\[\\d+\\\]\\\$_\[A-Z0-9_\]+_" $synthesized]]
  if {[llength $names] == 0} {
    set names [lsort -unique [regexp -all -inline "\\\\$pattern\\\[\\d+\\\]\\\$_\[A-Z0-9_\]+_" $synthesized]]
    set names [lmap name $names {string cat regs/ [string range $name 1 end]}]
  }
  if {[llength $names] != 4} {
    eco_fail "the patched netlist names [llength $names] $pattern registers, not 4"
  }
  return [lsort -dictionary $names]
}
set live_names [eco_register count_max]
set frame_names [eco_register cfg_count_max]
puts "eco_count_max: registers [join $live_names {, }] and [join $frame_names {, }]"

# Trace the scan chains from their ports: each flop's chain and successor
proc eco_next_si {net} {
  set nets [list $net]
  for {set step 0} {$step < 6 && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [eco_pin_net $inst Y]
        }
      }
    }
    set nets $next
  }
  return ""
}
set chain_of {}
set successor {}
set chain_length {}
foreach port [$eco_block getBTerms] {
  if {![regexp {^scan_in\\?\[(\d+)\\?\]$} [$port getName] -> chain]} {
    continue
  }
  set length 0
  set si [eco_next_si [$port getNet]]
  set previous ""
  while {$si ne ""} {
    set flop [$si getInst]
    if {[dict exists $chain_of [$flop getName]]} {
      eco_fail "chain $chain returns to [$flop getName]"
    }
    dict set chain_of [$flop getName] $chain
    if {$previous ne ""} {
      dict set successor $previous $si
    }
    set previous [$flop getName]
    incr length
    set si [eco_next_si [eco_pin_net $flop QN]]
  }
  dict set chain_length $chain $length
}
puts "eco_count_max: chain lengths [dict values $chain_length]"

# Choose a flop on a free chain of the shortest length, near a place and on
# a clock net that the filter accepts
set short_length [tcl::mathfunc::min {*}[lmap {chain length} $chain_length {expr {$length > 100 ? $length : 100000}}]]
set used_chains {}
proc eco_neighbour {center accept} {
  global eco_block chain_of chain_length successor used_chains short_length
  lassign $center cx cy
  set best ""
  set best_distance 0
  dict for {name chain} $chain_of {
    if {[dict get $chain_length $chain] != $short_length || [dict exists $used_chains $chain] || ![dict exists $successor $name]} {
      continue
    }
    set inst [$eco_block findInst $name]
    if {![{*}$accept $inst]} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set seen {}
    dict for {name chain} $chain_of {
      if {[{*}$accept [$eco_block findInst $name]]} {
        dict incr seen "$chain ([dict get $chain_length $chain])"
      }
    }
    eco_fail "no flop on a free chain of $short_length passes $accept; such flops by chain: $seen"
  }
  dict set used_chains [dict get $chain_of [$best getName]] 1
  return $best
}

# Accept a flop on an ungated leaf
proc eco_ungated {inst} {
  set net [eco_pin_net $inst CLK]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

# Name the clock port at the root of a flop's clock net, through the
# tree's buffers and inverters and the clock gates
set eco_roots {}
proc eco_clock_root {net} {
  global eco_roots
  set start $net
  if {[dict exists $eco_roots [$start getName]]} {
    return [dict get $eco_roots [$start getName]]
  }
  set root ""
  for {set step 0} {$step < 40} {incr step} {
    if {[llength [$net getBTerms]]} {
      set root [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [eco_pin_net $driver CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [eco_pin_net $driver A]
    } else {
      break
    }
  }
  dict set eco_roots [$start getName] $root
  return $root
}

# Accept a flop on an ungated leaf of clk_core, the register block's clock
proc eco_core_ungated {inst} {
  return [expr {[eco_ungated $inst] && [eco_clock_root [eco_pin_net $inst CLK]] eq "clk_core"}]
}

# Add a scan flop at a place, its QN on a net of its own
set flop_master [$eco_db findMaster SDFHx1_ASAP7_75t_L]
proc eco_flop {name location} {
  global eco_block flop_master eco_flops
  set flop [odb::dbInst_create $eco_block $flop_master [eco_escape $name]]
  if {$flop eq "NULL"} {
    eco_fail "cannot create $name"
  }
  [$flop findITerm QN] connect [odb::dbNet_create $eco_block "[$flop getName]_qn"]
  $flop setLocation {*}$location
  $flop setPlacementStatus PLACED
  lappend eco_flops $flop
  return $flop
}

# Find the nearest scan flop that the filter accepts, on any chain
proc eco_nearest {center accept} {
  global eco_block chain_of
  lassign $center cx cy
  set best ""
  set best_distance 0
  dict for {name chain} $chain_of {
    set inst [$eco_block findInst $name]
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {($best eq "" || $distance < $best_distance) && [{*}$accept $inst]} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_fail "no scan flop passes $accept"
  }
  return $best
}

# Buffer a long scan link at its midpoint. The nearest ungated flops on
# chains of 975 lie 65 to 93 um from the new registers, and on a 93 um link
# repaired from the global route's estimate sign-off read 359.5 ps of slew
# at the scan input against 320 ps (runs/eco1.rst).
set eco_link_limit 40000
set eco_link_master [$eco_db findMaster BUFx4f_ASAP7_75t_L]
if {$eco_link_master eq "NULL"} {
  eco_fail "the layout's libraries lack BUFx4f_ASAP7_75t_L"
}
set eco_link_count 0
proc eco_link_buffer {driver load} {
  global eco_block eco_link_limit eco_link_master eco_link_count eco_added
  lassign [$driver getLocation] dx dy
  lassign [[$load getInst] getLocation] lx ly
  set length [expr {abs($dx - $lx) + abs($dy - $ly)}]
  if {$length <= $eco_link_limit} {
    return
  }
  set name "eco_count_max_scan_link[incr eco_link_count]"
  set buffer [odb::dbInst_create $eco_block $eco_link_master $name]
  if {$buffer eq "NULL"} {
    eco_fail "cannot create $name"
  }
  set net [$load getNet]
  set branch [odb::dbNet_create $eco_block "${name}_net"]
  $load disconnect
  $load connect $branch
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $branch
  $buffer setLocation [expr {($dx + $lx) / 2}] [expr {($dy + $ly) / 2}]
  $buffer setPlacementStatus PLACED
  lappend eco_added $buffer
  puts [format "eco_count_max: %s at the midpoint of the %.2f um link from %s to %s" \
    $name [expr {$length / 1000.0}] [$driver getName] [$load getName]]
}

# Find the load on a flop's output that leads to the next scan input: the
# scan input itself, or the first buffer of a scan-only buffer chain, so
# that a new flop goes in at the neighbour's end of the link. Stitched at
# the chain's far end, behind the link's repair buffers, the new flops'
# links reached 179 um in and 274 um out.
proc eco_scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [eco_pin_net $inst Y]
      if {[eco_next_si $out] ne ""} {
        if {[eco_scan_only $out]} {
          return $iterm
        }
        return [eco_scan_load $out]
      }
    }
  }
  eco_fail "net [$net getName] leads to no scan input"
}

# Stitch a flop after its scan neighbour, on the clock leaf and scan enable
# of the nearest flop that the filter accepts, so that the leaf's wire
# grows little
proc eco_stitch {flop neighbour accept} {
  global successor chain_of chain_length
  set local [eco_nearest [$flop getLocation] $accept]
  [$flop findITerm CLK] connect [eco_pin_net $local CLK]
  [$flop findITerm SE] connect [eco_pin_net $local SE]
  set next_si [dict get $successor [$neighbour getName]]
  set link_in [eco_pin_net $neighbour QN]
  set scan_load [eco_scan_load $link_in]
  [$flop findITerm SI] connect $link_in
  $scan_load disconnect
  $scan_load connect [eco_pin_net $flop QN]
  eco_link_buffer $neighbour [$flop findITerm SI]
  eco_link_buffer $flop $scan_load
  set chain [dict get $chain_of [$neighbour getName]]
  dict incr chain_length $chain
  lassign [$flop getLocation] fx fy
  lassign [$neighbour getLocation] nx ny
  lassign [$local getLocation] lx ly
  puts [format "eco_count_max: %s on chain %d after %s, ahead of %s, %.2f um away; clock and enable of %s, %.2f um away" \
    [$flop getName] $chain [$neighbour getName] [[$next_si getInst] getName] \
    [expr {(abs($fx - $nx) + abs($fy - $ny)) / 1000.0}] [$local getName] [expr {(abs($fx - $lx) + abs($fy - $ly)) / 1000.0}]]
}

# Find a net's driving cell
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  eco_fail "net [$net getName] has no driving cell"
}

# Place the live register among the response registers, which its reads
# feed, and the frame copy at the frame gate's enable driver, which times
# its load. The frame copy loads on that enable rather than behind the
# gate: the gate's clones drive flops on two of the nine chains of 975
# alone, and an ungated leaf lets every new flop join a chain of its own.
set response_flops [lmap bit {0 1 2 3} {eco_inst "apb_core.response_rdata\[$bit\]\$_DFF_P_"}]
set live_center [eco_center $response_flops]
set live_flops [lmap name $live_names {eco_flop $name $live_center}]
set frame_register [eco_inst {regs/cfg_reject_level[0]$_SDFF_PP0_}]
set frame_gate [eco_driver [eco_pin_net $frame_register CLK]]
if {![string match ICG* [[$frame_gate getMaster] getName]]} {
  eco_fail "no clock gate drives [$frame_register getName]"
}
set frame_enable [eco_pin_net $frame_gate ENA]
set frame_center [eco_center [list [eco_driver $frame_enable]]]
set frame_flops [lmap name $frame_names {eco_flop $name $frame_center}]
set live_n [lmap flop $live_flops {eco_pin_net $flop QN}]
set frame_n [lmap flop $frame_flops {eco_pin_net $flop QN}]

# Take the core reset after the port's input buffer, so that the port
# drives that buffer alone
set reset_loads [[[$eco_block findBTerm rst_core_n] getNet] getITerms]
if {[llength $reset_loads] != 1 || ![string match BUF* [[[[lindex $reset_loads 0] getInst] getMaster] getName]]} {
  eco_fail "rst_core_n drives [llength $reset_loads] pins, not one input buffer"
}
set reset_buffered [eco_pin_net [[lindex $reset_loads 0] getInst] Y]
puts "eco_count_max: core reset taken from [$reset_buffered getName], after [[[lindex $reset_loads 0] getInst] getName]"

# Build the register logic: D of the new flops, and the read data and error
# in front of the response registers
set error_flop [eco_inst {apb_core.response_error$_DFF_P_}]
set live_d {}
set frame_d {}
set rdata_new {}
foreach index {0 1 2 3} {
  foreach list {live_d frame_d rdata_new} {
    lappend $list [odb::dbNet_create $eco_block "eco_count_max_${list}$index"]
  }
}
set error_new [odb::dbNet_create $eco_block eco_count_max_error]
eco_instantiate tnr_eco_count_max_regs eco_count_max_regs [dict create \
  test_mode [list [eco_net test_mode]] \
  reset_n [list $reset_buffered] \
  late_stage_n [list [eco_pin_net [eco_inst {core_reset.late_stage$_DFF_P_}] QN]] \
  access [list [eco_net access]] \
  access_write [list [eco_net access_write]] \
  access_address [lmap bit {2 3 4 5 6 7 8 9 10 11} {eco_net "access_address\[$bit\]"}] \
  access_wdata [lmap bit {0 1 2 3} {eco_net "access_wdata\[$bit\]"}] \
  frame_enable [list $frame_enable] \
  count_max_n $live_n \
  cfg_count_max_n $frame_n \
  rdata [lmap flop $response_flops {eco_pin_net $flop D}] \
  error [list [eco_pin_net $error_flop D]] \
  count_max_next $live_d \
  cfg_count_max_next $frame_d \
  rdata_patched $rdata_new \
  error_patched [list $error_new]] $live_center
foreach flop $live_flops net $live_d {
  [$flop findITerm D] connect $net
}
foreach flop $frame_flops net $frame_d {
  [$flop findITerm D] connect $net
}
foreach flop $response_flops net $rdata_new {
  set pin [$flop findITerm D]
  $pin disconnect
  $pin connect $net
}
set pin [$error_flop findITerm D]
$pin disconnect
$pin connect $error_new

# Tell a buffer tree that feeds scan inputs alone
proc eco_scan_only {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || ![eco_scan_only [eco_pin_net $inst Y]]} {
      return 0
    }
  }
  return 1
}

set stage12_flops {}
# Cap each lane's count at its stage 8 register, in front of the reciprocal
# lookup and stage 9, and its next count in front of stage 12. Every load of
# the count register's QN but the scan input moves to the capped count.
foreach lane {{luma[0].lane_unit} {luma[1].lane_unit} {luma[2].lane_unit} {luma[3].lane_unit} chroma} {
  set stage8 [lmap bit {0 1 2 3} {eco_inst "$lane/stage8_count\[$bit\]\$_DFF_P_"}]
  set stage12 [lmap bit {0 1 2 3} {eco_inst "$lane/stage12_count\[$bit\]\$_SDFF_PP0_"}]
  lappend stage12_flops {*}$stage12
  set counts [lmap flop $stage8 {eco_pin_net $flop QN}]
  set next_counts [lmap flop $stage12 {eco_pin_net $flop D}]
  set prefix "eco_count_max_[string map {[ _ ] _ . _} $lane]"
  set capped [lmap bit {0 1 2 3} {odb::dbNet_create $eco_block "${prefix}_capped$bit"}]
  set stored [lmap bit {0 1 2 3} {odb::dbNet_create $eco_block "${prefix}_stored$bit"}]
  set loads {}
  foreach net $counts flop $stage8 {
    set pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$load getMaster] getName]] && [eco_next_si [eco_pin_net $load Y]] ne ""} {
        if {![eco_scan_only [eco_pin_net $load Y]]} {
          eco_fail "[$flop getName] reaches a scan input and its function through one buffer, [$load getName]"
        }
        continue
      }
      lappend pins $iterm
    }
    lappend loads $pins
  }
  eco_instantiate tnr_eco_lane_cap $prefix [dict create count_n $counts next_count $next_counts \
    ceiling_n $frame_n capped_n $capped stored $stored] [eco_center [concat $stage8 $stage12]]
  set moved 0
  foreach pins $loads net $capped {
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  foreach flop $stage12 net $stored {
    set pin [$flop findITerm D]
    $pin disconnect
    $pin connect $net
  }
  puts "eco_count_max: $lane: $moved count loads moved to the capped count"
}

# Place each logic cell at the mean of its nets' other pins, a few rounds,
# with the flops held where they stand. Nets of more than 16 pins pull to
# the die's middle and are left out. A cell that lands in a macro's halo
# goes to the halo's nearest edge.
proc eco_refine {cells rounds} {
  global eco_block
  set keepouts {}
  foreach inst [$eco_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - 2000}] [expr {[$box yMin] - 2000}] \
        [expr {[$box xMax] + 2000}] [expr {[$box yMax] + 2000}]]
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $cells {
      set sx 0.0
      set sy 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
          continue
        }
        set nx 0.0
        set ny 0.0
        set pins 0
        foreach other [$net getITerms] {
          if {[$other getInst] ne $inst} {
            set box [[$other getInst] getBBox]
            set nx [expr {$nx + ([$box xMin] + [$box xMax]) / 2.0}]
            set ny [expr {$ny + ([$box yMin] + [$box yMax]) / 2.0}]
            incr pins
          }
        }
        if {$pins} {
          set sx [expr {$sx + $nx / $pins}]
          set sy [expr {$sy + $ny / $pins}]
          incr count
        }
      }
      if {$count == 0} {
        continue
      }
      set x [expr {round($sx / $count)}]
      set y [expr {round($sy / $count)}]
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set side [lindex [lsort -real -index 0 [list [list [expr {$x - $x0}] $x0 $y] \
            [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]] 0]
          lassign $side - x y
        }
      }
      $inst setLocation $x $y
    }
  }
}
eco_refine $eco_added 8
puts "eco_count_max: [llength $eco_added] logic cells placed by their nets"

# Stitch each flop after the nearest ungated flop on a free chain of the
# shortest length, so that the chains stay within one flop of each other,
# and clock it from the nearest ungated leaf of clk_core
foreach flop [concat $live_flops $frame_flops] {
  eco_stitch $flop [eco_neighbour [$flop getLocation] eco_core_ungated] eco_core_ungated
}
puts "eco_count_max: chain lengths after stitching [dict values $chain_length]"

# List the ECO's own endpoints, whose D the patch drives, for the repair's
# setup margin
set eco_endpoints [lmap flop [concat $eco_flops $response_flops [list $error_flop] $stage12_flops] {$flop getName}]
global_connect

# Write the ECO's exceptions for the layout comparison
set output [open $::env(ECO_EXCEPTIONS) w]
foreach flop $eco_flops {
  puts $output "flop [$flop getName]"
}
foreach inst $eco_added {
  puts $output "cell [$inst getName]"
}
close $output
puts "eco_count_max: [llength $eco_flops] flops and [llength $eco_added] logic cells added"
