# Scan chain stitching

# ORFS sources this hook inside a procedure, so the shared state lives in
# this namespace rather than in the caller's local variables.
namespace eval ::scan_stitch {
  variable core_chains 15
  variable apb_chain 15
  variable block {}
  variable domain_of_net {}
  variable crossing {}
  variable grid_dbu 1.0
  variable tile_um 10.0
  variable sinks_of_net {}
  variable gated_of_net {}
}

proc ::scan_stitch::fail {message} {
  error "scan_stitch: $message"
}

proc ::scan_stitch::master_of {inst} {
  return [[$inst getMaster] getName]
}

proc ::scan_stitch::is_scan_flop {inst} {
  return [regexp {^SDFH} [master_of $inst]]
}

proc ::scan_stitch::is_sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [master_of $inst]]
}

proc ::scan_stitch::um {dbu} {
  variable block
  return [expr {$dbu / double([$block getDefUnits])}]
}

proc ::scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_stitch::port_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc ::scan_stitch::distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Find the one cell output or input port that drives a net, as
# {cell ITERM} or {port BTERM}
proc ::scan_stitch::driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [list port $bterm]
    }
  }
  if {[llength $drivers] != 1} {
    fail "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

# Trace a clock net back to its port through buffers, inverters and gates,
# and return the port with the count of inversions on the way (mod 2)
proc ::scan_stitch::clock_domain {net} {
  variable domain_of_net
  set path {}
  set inverts {}
  while {![dict exists $domain_of_net [$net getName]]} {
    if {[llength $path] > 1000} {
      fail "clock net [[lindex $path 0] getName] loops"
    }
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      if {[$source getName] ni {clk_core clk_apb}} {
        fail "clock net [[lindex [concat $path [list $net]] 0] getName] comes from port [$source getName]"
      }
      dict set domain_of_net [$net getName] [list [$source getName] 0]
      break
    }
    set inst [$source getInst]
    set master [master_of $inst]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set input A
    } elseif {[regexp {^ICG} $master]} {
      set input CLK
    } else {
      fail "clock net [[lindex [concat $path [list $net]] 0] getName] is driven by [$inst getName] ($master)"
    }
    lappend path $net
    lappend inverts [regexp {^INV} $master]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      fail "clock input of [$inst getName] ($master) is not connected"
    }
  }

  # Record the port and edge of every net on the way
  lassign [dict get $domain_of_net [$net getName]] port parity
  for {set index [expr {[llength $path] - 1}]} {$index >= 0} {incr index -1} {
    set parity [expr {($parity + [lindex $inverts $index]) % 2}]
    dict set domain_of_net [[lindex $path $index] getName] [list $port $parity]
  }
  return [list $port $parity]
}

proc ::scan_stitch::clock_of {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName] has no clock on $pin"
  }
  return [clock_domain $net]
}

# Mark the flops of one domain whose data comes through logic from another
proc ::scan_stitch::mark_crossings {sources capture_domain flop_domain} {
  variable crossing
  set visited {}
  set nets {}
  foreach inst $sources {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $visited [$net getName]]} {
        continue
      }
      dict set visited [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_sequential $inst]} {
          set name [$inst getName]
          if {[[$iterm getMTerm] getName] eq "D" && [dict exists $flop_domain $name]
              && [dict get $flop_domain $name] eq $capture_domain} {
            dict set crossing $name 1
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}

# Cut sorted items into consecutive slices of the given sizes
proc ::scan_stitch::slices {items sizes} {
  set result {}
  set start 0
  foreach size $sizes {
    lappend result [lrange $items $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $result
}

# Order a group in a serpentine over columns of bins, up the first column,
# so that the chain starts and ends near the south edge with the scan pins
proc ::scan_stitch::serpentine {flops} {
  set count [llength $flops]
  if {$count < 4} {
    return $flops
  }
  set points {}
  foreach inst $flops {
    lappend points [concat [list $inst] [center $inst]]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set width [expr {max(1, [lindex $xs end] - [lindex $xs 0])}]
  set height [expr {max(1, [lindex $ys end] - [lindex $ys 0])}]

  # Balance the column runs against the zigzag inside each column
  set columns [expr {int(round(sqrt($count * $width / (3.0 * $height)) / 2.0)) * 2}]
  set columns [expr {max(2, min($columns, $count / 2))}]
  set base [expr {$count / $columns}]
  set sizes {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend sizes [expr {$base + ($column < $count % $columns ? 1 : 0)}]
  }

  set ordered {}
  set column 0
  foreach slice [slices [lsort -integer -index 1 $points] $sizes] {
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach point [lsort -integer -index 2 $direction $slice] {
      lappend ordered [lindex $point 0]
    }
    incr column
  }
  return $ordered
}

# Move the last flop that may end a chain to its end
proc ::scan_stitch::fix_end {chain order} {
  variable crossing
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $crossing [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < 0} {
    fail "chain $chain holds only synchronizer first stages"
  }
  set last [lindex $order $index]
  return [concat [lreplace $order $index $index] [list $last]]
}

# Give a flop's QN a net, creating one where it drives nothing
proc ::scan_stitch::output_net {inst chain position} {
  variable block
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set name "scan_chain${chain}_q${position}"
    set suffix 1
    while {[$block findNet $name] ne "NULL"} {
      set name "scan_chain${chain}_q${position}_$suffix"
      incr suffix
    }
    set net [odb::dbNet_create $block $name]
    $qn connect $net
  }
  return $net
}

# Remove a tie cell or a repair buffer whose output net no longer feeds
# anything, and then the buffers ahead of it that this leaves idle
proc ::scan_stitch::remove_if_dangling {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads} {
    return
  }
  set inputs {}
  foreach inst $ties {
    if {[regexp {^SDF} [master_of $inst]]} {
      return
    }
    if {[regexp {^(BUF|HB)} [master_of $inst]]} {
      lappend inputs [[$inst findITerm A] getNet]
    } elseif {![regexp {^TIE} [master_of $inst]]} {
      fail "[$inst getName] ([master_of $inst]) would be left driving nothing"
    }
    puts "scan_stitch: removes [$inst getName] ([master_of $inst])"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {$input ne "NULL"} {
      remove_if_dangling $input
    }
  }
}

# Drive scan_out from the last flop through a port buffer, making one where
# the port has none: the RTL ties scan_out low, so the flow's port buffering
# passes these ports by
proc ::scan_stitch::buffer_port {chain net} {
  variable block
  set port [$block findBTerm "scan_out\[$chain\]"]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_out_buffer$chain"]
  set port_net [odb::dbNet_create $block "scan_out_net$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $port connect $port_net

  # Place it inside the core next to the port
  set core [$block getCoreArea]
  lassign [port_center $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc ::scan_stitch::connect_output {chain last} {
  variable block
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_out\[$chain\]"
  }
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    buffer_port $chain [output_net $last $chain end]
    return
  }
  lassign [driver $port_net] kind source
  if {$kind eq "port"} {
    fail "scan_out\[$chain\] is fed straight from port [$source getName]"
  }
  set inst [$source getInst]
  set master [master_of $inst]
  if {[regexp {^BUF} $master]} {
    set input [$inst findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect [output_net $last $chain end]
    if {$old_net ne "NULL"} {
      remove_if_dangling $old_net
    }
  } elseif {[regexp {^(TIE|SDF)} $master]} {
    $port disconnect
    if {[regexp {^TIE} $master]} {
      puts "scan_stitch: removes [$inst getName] ($master)"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $port_net
    }
    buffer_port $chain [output_net $last $chain end]
  } else {
    fail "scan_out\[$chain\] is driven by [$inst getName] ($master), not a tie cell, a port buffer or a flop"
  }
}

# Remove the QN nets that a former chain order left driving nothing
proc ::scan_stitch::drop_dangling_outputs {flops} {
  set dropped 0
  foreach inst $flops {
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    if {[llength [$net getITerms]] == 1} {
      $qn disconnect
      odb::dbNet_destroy $net
      incr dropped
    }
  }
  if {$dropped} {
    puts "scan_stitch: removed $dropped QN nets that feed nothing now"
  }
}

# Find the net that feeds the first SI: the scan_in port's own net, or the
# output of the port buffer on it
proc ::scan_stitch::head_net {chain} {
  variable block
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
    return $net
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [master_of [[lindex $loads 0] getInst]]]} {
    set output [[[lindex $loads 0] getInst] findITerm Y]
    if {[$output getNet] ne "NULL"} {
      return [$output getNet]
    }
  }
  return $net
}

# Drive the chain from scan_in through a port buffer of its own, making one
# where the port has none. The RTL leaves scan_in unread, so the flow's port
# buffering finds no load on it, and only the hold cells that repair happens
# to put there stood between some ports and their first SI.
proc ::scan_stitch::buffer_input {chain} {
  variable block
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [master_of [[lindex $loads 0] getInst]]]} {
      return
    }
  } else {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port connect $net
  }
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer$chain"]
  set buffered [odb::dbNet_create $block "scan_in_net$chain"]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $buffered
    }
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered

  # Place it inside the core next to the port
  set core [$block getCoreArea]
  lassign [port_center $port] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Connect one chain from scan_in through every SI to scan_out
proc ::scan_stitch::stitch {chain order} {
  variable block
  buffer_input $chain
  set net [head_net $chain]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    if {$position < [llength $order] - 1} {
      set net [output_net $inst $chain $position]
    }
    incr position
  }
  connect_output $chain [lindex $order end]
}

# Follow a chain by its connections and measure it
proc ::scan_stitch::walk {chain} {
  variable block
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [head_net $chain]
  set flops {}
  set wire 0
  set from [port_center $port]
  while {1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] > 1} {
      fail "chain $chain forks at net [$net getName]"
    }
    if {![llength $next]} {
      break
    }
    set inst [lindex $next 0]
    set wire [expr {$wire + [distance $from [center $inst]]}]
    set from [center $inst]
    lappend flops $inst
    if {[llength $flops] > 100000} {
      fail "chain $chain loops"
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain stops at [$inst getName]"
    }
  }

  # The end net reaches the port directly or through one port buffer
  set reached [expr {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [master_of $inst]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [lsearch -exact [lmap bterm [$output getBTerms] {$bterm getName}] "scan_out\[$chain\]"] >= 0} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  return [list $flops [um $wire]]
}

# Index a point along a Hilbert curve over the die, so that points close on
# the curve are close on the die
proc ::scan_stitch::hilbert {x y} {
  variable grid_dbu
  set side 1024
  set x [expr {min($side - 1, max(0, int($x / $grid_dbu)))}]
  set y [expr {min($side - 1, max(0, int($y / $grid_dbu)))}]
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Name the clock net that a flop's clock pin sits on; a net with more
# sinks than a cluster stands for no cluster, so each of its flops is a
# group of its own
proc ::scan_stitch::leaf_of {inst} {
  variable sinks_of_net
  set net [[$inst findITerm CLK] getNet]
  set name [$net getName]
  if {![dict exists $sinks_of_net $name]} {
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    dict set sinks_of_net $name $sinks
  }
  if {[dict get $sinks_of_net $name] > 64} {
    return [$inst getName]
  }
  return [$net getName]
}

# Follow the clock of a flop back to clk_core and say whether a gate lies
# on the way
proc ::scan_stitch::is_gated {inst} {
  variable gated_of_net
  set net [[$inst findITerm CLK] getNet]
  set path {}
  while {![dict exists $gated_of_net [$net getName]]} {
    lappend path [$net getName]
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      dict set gated_of_net [$net getName] 0
      break
    }
    set cell [$source getInst]
    if {[regexp {^ICG} [master_of $cell]]} {
      dict set gated_of_net [$net getName] 1
      break
    }
    set net [[$cell findITerm A] getNet]
  }

  # Note the answer for every net on the way
  set gated [dict get $gated_of_net [$net getName]]
  foreach name $path {
    dict set gated_of_net $name $gated
  }
  return $gated
}

# Order flops along a Hilbert curve over tiles of the die. Inside a tile,
# the flops behind clock gates come first and the ungated ones last, each
# grouped by clock leaf, so that a link between leaves launches from the
# later clock into the earlier one wherever it can, which needs no hold
# repair. Leaves overlap, so grouping them over the whole die would lengthen
# the chains several times over.
proc ::scan_stitch::leaf_order {flops} {
  variable grid_dbu
  variable tile_um
  variable block
  set tile_cells [expr {max(1, int($tile_um * [$block getDefUnits] / $grid_dbu))}]
  set members {}
  foreach inst $flops {
    dict lappend members [leaf_of $inst] $inst
  }
  set keyed {}
  dict for {leaf group} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [center $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set leaf_key [hilbert [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set class [expr {[is_gated [lindex $group 0]] ? 0 : 1}]
    foreach inst $group {
      lassign [center $inst] x y
      set tile [hilbert [expr {(int($x / $grid_dbu) / $tile_cells * $tile_cells) * $grid_dbu}] \
        [expr {(int($y / $grid_dbu) / $tile_cells * $tile_cells) * $grid_dbu}]]
      lappend keyed [list $inst $tile $class $leaf_key [hilbert $x $y]]
    }
  }
  set sorted [lsort -integer -index 4 $keyed]
  set sorted [lsort -integer -index 3 $sorted]
  set sorted [lsort -integer -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  return [lmap item $sorted {lindex $item 0}]
}


proc ::scan_stitch::run {} {
  variable block
  variable core_chains
  variable apb_chain
  variable crossing
  variable domain_of_net
  variable grid_dbu
  variable sinks_of_net
  variable gated_of_net
  set block [ord::get_db_block]
  set domain_of_net {}
  set sinks_of_net {}
  set gated_of_net {}

  # Find the scan flops and the domain of every clocked cell
  set flop_domain {}
  set by_domain [dict create clk_core {} clk_apb {}]
  set sources [dict create clk_core {} clk_apb {}]
  set falling {}
  foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[regexp {^SDFL} $master]} {
      fail "[$inst getName] ($master) is a falling-edge scan flop"
    }
    if {![regexp {^(SDF|DFF|fakeram)} $master]} {
      continue
    }
    set pin [expr {[regexp {^fakeram} $master] ? "clk" : "CLK"}]
    lassign [clock_of $inst $pin] domain parity
    dict lappend sources $domain $inst
    if {![is_scan_flop $inst]} {
      continue
    }
    if {$parity} {
      lappend falling [$inst getName]
    }
    dict set flop_domain [$inst getName] $domain
    dict lappend by_domain $domain $inst
  }
  if {[llength $falling]} {
    fail "[llength $falling] scan flops take an inverted clock, first [lindex $falling 0]"
  }
  set core [dict get $by_domain clk_core]
  set apb [dict get $by_domain clk_apb]
  puts "scan_stitch: [llength $core] scan flops on clk_core, [llength $apb] on clk_apb"

  # Find the synchronizer first stages and other flops that sample the other domain
  set crossing {}
  mark_crossings [dict get $sources clk_apb] clk_core $flop_domain
  mark_crossings [dict get $sources clk_core] clk_apb $flop_domain
  # Take the tnr_sync_bit first stages by name as well, whatever drives them
  foreach name [dict keys $flop_domain] {
    if {[regexp {sync_bit\.sync_stage\\?\[0\\?\]} $name]} {
      dict set crossing $name 1
    }
  }
  puts "scan_stitch: [dict size $crossing] flops sample the other domain and may not end a chain"

  set count [llength $core]
  if {$count < 3 * $core_chains} {
    fail "$count clk_core scan flops for $core_chains chains"
  }
  set die [$block getDieArea]
  set grid_dbu [expr {max([$die dx], [$die dy]) / 1024.0}]

  # Start and end each clk_core chain on an ungated register near the scan
  # pins, since scan_in and scan_out are budgeted ports and their registers
  # must lie in the port registers' clock window
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
      lappend pins [port_center $bterm]
    }
  }
  set pin_x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  set pin_y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  set candidates {}
  foreach inst $core {
    if {![dict exists $crossing [$inst getName]] && ![is_gated $inst]} {
      lappend candidates [list $inst [distance [list $pin_x $pin_y] [center $inst]]]
    }
  }
  if {[llength $candidates] < 2 * $core_chains} {
    fail "only [llength $candidates] ungated clk_core flops may end a chain"
  }
  set ends [lmap item [lrange [lsort -integer -index 1 $candidates] 0 [expr {2 * $core_chains - 1}]] {lindex $item 0}]
  set ends [lsort -command {apply {{a b} {
    expr {[lindex [::scan_stitch::center $a] 0] - [lindex [::scan_stitch::center $b] 0]}
  }}} $ends]
  set end_names [lmap inst $ends {$inst getName}]
  puts "scan_stitch: [llength $ends] ungated flops within [um [lindex [lsort -integer -index 1 $candidates] [expr {2 * $core_chains - 1}] 1]] um of the scan pins end the chains"

  # Order the rest by clock leaf and cut the order into balanced chains
  set inner {}
  foreach inst $core {
    if {[lsearch -exact $end_names [$inst getName]] < 0} {
      lappend inner $inst
    }
  }
  set inner_count [llength $inner]
  set sizes {}
  for {set chain 0} {$chain < $core_chains} {incr chain} {
    lappend sizes [expr {$inner_count / $core_chains + ($chain < $inner_count % $core_chains ? 1 : 0)}]
  }
  set orders {}
  set chain 0
  foreach slice [slices [leaf_order $inner] $sizes] {
    set first [lindex $ends [expr {2 * $chain}]]
    set last [lindex $ends [expr {2 * $chain + 1}]]
    lappend orders [concat [list $first] $slice [list $last]]
    incr chain
  }
  lappend orders [fix_end $apb_chain [serpentine $apb]]

  # Stitch and report every chain
  set chain 0
  foreach order $orders {
    if {![llength $order]} {
      fail "chain $chain is empty"
    }
    stitch $chain $order
    incr chain
  }
  drop_dangling_outputs $core

  set lengths {}
  for {set chain 0} {$chain <= $apb_chain} {incr chain} {
    lassign [walk $chain] flops wire
    set domain [expr {$chain == $apb_chain ? "clk_apb" : "clk_core"}]
    set first [lindex $flops 0]
    set last [lindex $flops end]
    puts [format "scan_stitch: chain %2d %-8s length %5d first %s last %s SI wire %.1f um" \
      $chain $domain [llength $flops] [$first getName] [$last getName] $wire]
    foreach inst $flops {
      if {[dict get $flop_domain [$inst getName]] ne $domain} {
        fail "chain $chain holds [$inst getName] of [dict get $flop_domain [$inst getName]]"
      }
    }
    if {[dict exists $crossing [$last getName]]} {
      fail "chain $chain ends on [$last getName], which samples the other domain"
    }
    if {$chain != $apb_chain} {
      lappend lengths [llength $flops]
    } elseif {[llength $flops] != [llength $apb]} {
      fail "chain $chain holds [llength $flops] of [llength $apb] clk_apb scan flops"
    }
  }
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
    fail "clk_core chains are unbalanced, [lindex $lengths 0] to [lindex $lengths end]"
  }
  if {[tcl::mathop::+ {*}$lengths] != $count} {
    fail "clk_core chains hold [tcl::mathop::+ {*}$lengths] of $count scan flops"
  }
  puts "scan_stitch: stitched [expr {$count + [llength $apb]}] scan flops into [expr {$core_chains + 1}] chains"
}

::scan_stitch::run
