# Clock tree, insertion and port register skew check

set check_name check_clock
source [file join [file dirname [info script]] check_common.tcl]

set target_clock clk_core
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set window_limit_ps 45.0
set slew_limit_ps 60.0
# The SRAMs' Liberty already holds their 50 ps hold time and the constraints
# the 10 ps hold uncertainty, so the slack at their inputs must not be negative
set hold_limit_ps 0.0
set trunk_prefix clk_trunk_
set sram_masters {fakeram_256x64 fakeram_256x128}

# Judge each figure at the corner the plan names
set insertion_corner ss
set allocation_corner ss
set slew_corner tt
set hold_corner ff

# Allocate the tree's portions in library delays at SS (ps). The
# allocation guides the tree's build; the specification limits only the
# insertion and the skew, so a portion over its allocation is reported with
# its overrun and is no failure.
set portions {trunk tree gate leaf}
set allocations {trunk 115.0 tree 130.0 gate 45.0 leaf 35.0}

# Leave out the raw resets, which meet only their synchronizers, and the
# scan ports, whose chain ends are found from the netlist instead
set left_out_ports {rst_core_n rst_apb_n scan_en test_mode scan_in* scan_out*}

# Name the kit's Liberty files of each threshold flavour at a corner
set corner_tags {ss SS tt TT ff FF}
set families {AO 211120 .lib.gz INVBUF 220122 .lib.gz OA 211120 .lib.gz SIMPLE 211120 .lib.gz SEQ 220123 .lib}
set flavours {LVT SLVT RVT}

if {![info exists ::env(CHECK_CORNER)] || ![dict exists $corner_tags $::env(CHECK_CORNER)]} {
  stop "CHECK_CORNER must be one of [dict keys $corner_tags]"
}
set corner $::env(CHECK_CORNER)
if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set odb_path [input_file CHECK_ODB]
set sdc_path [input_file CHECK_SDC]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) eq "estimate"} {
  set spef_path ""
} else {
  set spef_path [input_file CHECK_SPEF]
}

# Read the database and one corner's libraries
say "corner $corner: reading $odb_path"
if {[catch {read_db $odb_path} message]} {
  stop "cannot read the database $odb_path ($message)"
}
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
set libraries {}
foreach flavour $flavours {
  foreach {family date suffix} $families {
    lappend libraries $lib_dir/asap7sc7p5t_${family}_${flavour}_[dict get $corner_tags $corner]_nldm_${date}${suffix}
  }
}

# The macros have typical views only, read at every corner
foreach master [dict keys $macro_masters] {
  lappend libraries $lib_dir/$master.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "cannot read the Liberty file $library"
  }
  if {[catch {read_liberty $library} message]} {
    stop "the Liberty file $library does not load ($message)"
  }
}
say "corner $corner: read [llength $libraries] Liberty files"

# Load the parasitics before the constraints, which time the design as they are read
if {$spef_path eq ""} {
  say "note: parasitics are estimated from placement, not extracted: the figures are estimates"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  if {[catch {estimate_parasitics -placement} message]} {
    stop "cannot estimate parasitics ($message)"
  }
} else {
  say "corner $corner: reading $spef_path"
  if {[catch {read_spef $spef_path} message]} {
    stop "cannot read the parasitics $spef_path ($message)"
  }
}
set ::clock_tree_built 1
say "corner $corner: reading $sdc_path"
if {[catch {read_sdc $sdc_path} message]} {
  stop "cannot read the constraints $sdc_path ($message)"
}
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] == 0} {
  stop "the constraints define no clock"
}
if {[sta::find_clock $target_clock] in {NULL ""}} {
  stop "the constraints define no clock $target_clock"
}

# Find a clock pin's active edge from its clock-to-output arc
proc active_transition {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set active [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $active
}

# Find a pin's early and late arrival (ps) after the source's clock edge
proc arrival {pin transition edge_ps} {
  set found {}
  foreach side {min max} {
    set value [get_property $pin arrival_${side}_$transition]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
    lappend found [expr {[sta::time_ui_sta $value] * 1e12 - $edge_ps}]
  }
  return $found
}

# Take the midpoint of early and late, which takes out the constraints'
# symmetric derates and leaves the library delays
proc library_delay {early_late} {
  return [expr {([lindex $early_late 0] + [lindex $early_late 1]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Summarize a dict of figures as minimum, mean and maximum with their keys
proc spread {figures} {
  set sorted [lsort -real -stride 2 -index 1 $figures]
  return [list [lindex $sorted 1] [lindex $sorted 0] [mean [dict values $figures]] \
    [lindex $sorted end] [lindex $sorted end-1]]
}

proc flip {transition} {
  return [expr {$transition eq "rise" ? "fall" : "rise"}]
}

# Tell the function's data ports from clocks, resets and scan ports
proc is_data_port {port} {
  global left_out_ports
  set name [get_full_name $port]
  foreach pattern $left_out_ports {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      if {[get_full_name $source] eq $name} {
        return 0
      }
    }
  }
  return 1
}

# Find an instance's first output pin
proc output_pin {inst} {
  set found ""
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_driver]} {
      set found $pin
      break
    }
  }
  $pins finish
  return $found
}

# Trace a clock from its source ports through buffers, inverters and clock
# gates. Each cell of the network gets its role, the cell that drives it, its
# input and output pins and the inverters from the port to its output.
proc trace_clock {clock} {
  global trunk_prefix node sink_driver
  set queue {}
  foreach source [$clock sources] {
    if {[$source term] ne "NULL" && [[$source term] net] ne "NULL"} {
      lappend queue [list [[$source term] net] "" 0]
    }
  }
  set cells {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parent parity
    foreach pin [sta::net_load_pins $net] {
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      set name [get_full_name $inst]
      set master [get_property $inst ref_name]
      if {[string match ICG* $master] && [$pin port_name] eq "CLK"} {
        set role gate
        set out [$inst find_pin GCLK]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set role [expr {[string match $trunk_prefix* $name] ? "trunk" : "buffer"}]
        set out [output_pin $inst]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set role inverter
        set out [output_pin $inst]
      } else {
        dict set sink_driver [get_full_name $pin] [list $parent $parity]
        continue
      }
      if {[info exists node($name)]} {
        continue
      }
      set inverted [expr {$parity ^ ($role eq "inverter")}]
      set node($name) [dict create role $role parent $parent in $pin out $out \
        in_parity $parity out_parity $inverted loads 0]
      lappend cells $name
      if {$out ne "" && [$out net] ne "NULL"} {
        set loads [sta::net_load_pins [$out net]]
        dict set node($name) loads [llength $loads]
        if {[llength $loads]} {
          lappend queue [list [$out net] $name $inverted]
        }
      }
    }
  }
  return $cells
}

# Split the path from the source to a clock cell's output into the tree's
# portions: the root, the end of the tree, the gate, the buffer levels below
# the gate and what breaks the structure. The tree ends at the gate's clock
# pin, or for ungated flops at the input of the buffer that drives them.
proc structure {name} {
  global node structures
  if {[info exists structures($name)]} {
    return $structures($name)
  }
  set chain {}
  for {set cell $name} {$cell ne ""} {set cell [dict get $node($cell) parent]} {
    set chain [linsert $chain 0 $cell]
  }
  set trunk_end -1
  while {$trunk_end + 1 < [llength $chain] && [dict get $node([lindex $chain $trunk_end+1]) role] eq "trunk"} {
    incr trunk_end
  }
  set result [dict create root "" tree_end "" gate "" levels 0 problem ""]
  if {$trunk_end < 0} {
    dict set result problem "not behind the trunk"
    return [set structures($name) $result]
  }
  dict set result root [lindex $chain $trunk_end]
  set below [lrange $chain $trunk_end+1 end]
  foreach cell $below {
    if {[dict get $node($cell) role] eq "trunk"} {
      dict set result problem "trunk buffer $cell below the tree"
    }
  }
  set gates [lmap cell $below {expr {[dict get $node($cell) role] eq "gate" ? $cell : [continue]}}]
  if {[llength $gates]} {
    set gate [lindex $gates end]
    dict set result gate $gate
    dict set result tree_end $gate
    dict set result levels [expr {[llength $below] - [lsearch -exact $below $gate] - 1}]
    if {[llength $gates] > 1} {
      dict set result problem "behind [llength $gates] clock gates"
    }
  } elseif {[llength $below]} {
    dict set result tree_end [lindex $below end]
  }
  return [set structures($name) $result]
}

# Time the design once, so that every pin has its arrivals
say "corner $corner: timing the design"
sta::worst_slack_cmd max

# Find the port registers: D reached from an input, or an output reached from
# the register, with no register between
set data_inputs [lmap port [all_inputs] {expr {[is_data_port $port] ? $port : [continue]}}]
set data_outputs [lmap port [all_outputs] {expr {[is_data_port $port] ? $port : [continue]}}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat -trace_arcs enabled] {
  if {[get_name $pin] eq "D"} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] input
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat -trace_arcs enabled] {
  if {[get_property $pin is_register_clock] && ![dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] output
  }
}
set from_inputs [llength [lsearch -all [dict values $port_registers] input]]
say "corner $corner: [llength $data_inputs] data inputs feed $from_inputs registers, and [llength $data_outputs] data outputs take [expr {[dict size $port_registers] - $from_inputs}] more"

# Add the scan chain ends: the flop whose SI a scan_in port reaches, and the
# flop that drives a scan_out port. Either may sit behind buffers, since hold
# repair puts delay cells on the scan inputs.
set buffer_steps 4
proc mark_chain_end {flop} {
  global port_registers
  if {![dict exists $port_registers $flop]} {
    dict set port_registers $flop chain
  }
}
set chain_heads 0
set chain_tails 0
foreach port [get_ports -quiet scan_in*] {
  set term [[sta::get_port_pin $port] term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    continue
  }
  set nets [list [$term net]]
  for {set step 0} {$step <= $buffer_steps && [llength $nets]} {incr step} {
    set next {}
    foreach net $nets {
      foreach pin [sta::net_load_pins $net] {
        if {[$pin is_top_level_port]} {
          continue
        }
        set master [get_property [$pin instance] ref_name]
        if {[$pin port_name] eq "SI" && [is_flop $master]} {
          mark_chain_end [get_full_name [$pin instance]]
          incr chain_heads
        } elseif {[regexp {^(BUF|HB)} $master]} {
          set output [output_pin [$pin instance]]
          if {$output ne "" && [$output net] ne "NULL"} {
            lappend next [$output net]
          }
        }
      }
    }
    set nets $next
  }
}
foreach port [get_ports -quiet scan_out*] {
  set term [[sta::get_port_pin $port] term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    continue
  }
  set net [$term net]
  for {set step 0} {$step <= $buffer_steps} {incr step} {
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1 || [[lindex $drivers 0] is_top_level_port]} {
      break
    }
    set inst [[lindex $drivers 0] instance]
    set master [get_property $inst ref_name]
    if {[is_flop $master]} {
      mark_chain_end [get_full_name $inst]
      incr chain_tails
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      break
    }
    set input [$inst find_pin A]
    if {$input eq "NULL" || [$input net] eq "NULL"} {
      break
    }
    set net [$input net]
  }
}
set scan_ins [llength [get_ports -quiet scan_in*]]
set scan_outs [llength [get_ports -quiet scan_out*]]
say "corner $corner: scan chain ends: $chain_heads flops on $scan_ins scan_in ports, $chain_tails flops driving $scan_outs scan_out ports"
if {$chain_heads < $scan_ins || $chain_tails < $scan_outs} {
  say "note: [expr {$scan_ins - $chain_heads}] scan_in and [expr {$scan_outs - $chain_tails}] scan_out ports reach no chain end flop, so the chains may not be stitched"
}

# Trace each clock's network
set network {}
set sink_driver {}
foreach clock [all_clocks] {
  dict set network [get_name $clock] [trace_clock $clock]
}

# Count the clock cells of the target clock
set counts [dict create trunk 0 buffer 0 inverter 0 gate 0 clone 0 load 0]
foreach name [dict get $network $target_clock] {
  set role [dict get $node($name) role]
  if {$role ne "gate" && [dict get $node($name) loads] == 0} {
    dict incr counts load
  }
  if {$role eq "gate" && [regexp {^(.*)_clone\d+$} $name -> original]} {
    dict incr counts clone
    if {![info exists node($original)]} {
      lappend orphans $name
    }
  } else {
    dict incr counts $role
  }
}
set clock_cells [expr {[dict get $counts trunk] + [dict get $counts buffer] + [dict get $counts inverter]}]
say [format "corner %s: %s network: %d buffers and inverters (%d trunk buffers, %d other buffers, %d inverters, %d of them dummy loads that drive nothing), %d clock gates (%d originals, %d clones)" \
  $corner $target_clock $clock_cells [dict get $counts trunk] [dict get $counts buffer] [dict get $counts inverter] \
  [dict get $counts load] [expr {[dict get $counts gate] + [dict get $counts clone]}] [dict get $counts gate] [dict get $counts clone]]
if {[info exists orphans]} {
  say "note: [llength $orphans] clone gates have no original of their name: [join [lrange $orphans 0 4] {, }]"
}

# Measure each register clock pin, and for the target clock split each flop's
# arrival into the tree's portions
foreach clock [all_clocks] {
  set name [get_name $clock]
  set judged [expr {$name eq $target_clock}]
  lassign [$clock waveform] rise_edge fall_edge
  set edges [dict create rise [expr {$rise_edge * 1e12}] fall [expr {$fall_edge * 1e12}]]
  set flops {}
  set late {}
  set srams {}
  set missed {}
  set split {}
  set problems {}
  set deep_leaves {}
  set gated 0
  set roots {}
  set root_of {}
  set gate_of {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set transition [active_transition $pin]
    if {$transition eq "" || ![dict exists $sink_driver $pin_name]} {
      lappend missed $pin_name
      continue
    }
    lassign [dict get $sink_driver $pin_name] driver parity
    set source_transition [expr {$parity ? [flip $transition] : $transition}]
    set edge [dict get $edges $source_transition]
    set times [arrival $pin $transition $edge]
    if {$times eq ""} {
      lappend missed $pin_name
      continue
    }
    if {[dict exists $macro_masters [get_property $cell ref_name]]} {
      dict set srams [get_full_name $cell] [library_delay $times]
      continue
    }
    dict set flops [get_full_name $cell] [library_delay $times]
    dict set late [get_full_name $cell] [lindex $times 1]
    if {!$judged} {
      continue
    }

    # Find the portion boundaries above this flop
    if {$driver eq ""} {
      lappend problems "$pin_name on the clock port's net"
      continue
    }
    set shape [structure $driver]
    if {[dict get $shape problem] ne ""} {
      lappend problems "$pin_name [dict get $shape problem]"
      if {[dict get $shape root] eq ""} {
        continue
      }
    }
    set boundary {}
    set root [dict get $node([dict get $shape root]) out]
    set root_transition [expr {[dict get $node([dict get $shape root]) out_parity] ? [flip $source_transition] : $source_transition}]
    dict set boundary root [arrival $root $root_transition $edge]
    set tree_end [dict get $shape tree_end]
    if {$tree_end eq ""} {
      dict set boundary tree_end [dict get $boundary root]
    } else {
      set end_transition [expr {[dict get $node($tree_end) in_parity] ? [flip $source_transition] : $source_transition}]
      dict set boundary tree_end [arrival [dict get $node($tree_end) in] $end_transition $edge]
    }
    set gate [dict get $shape gate]
    if {$gate eq ""} {
      dict set boundary gate_out [dict get $boundary tree_end]
    } else {
      incr gated
      set gate_transition [expr {[dict get $node($gate) out_parity] ? [flip $source_transition] : $source_transition}]
      dict set boundary gate_out [arrival [dict get $node($gate) out] $gate_transition $edge]
      if {[dict get $shape levels] > 1} {
        lappend deep_leaves "$pin_name ([dict get $shape levels] levels below $gate)"
      }
    }
    if {"" in [dict values $boundary]} {
      lappend problems "$pin_name has no arrival at a portion boundary"
      continue
    }
    set root_delay [library_delay [dict get $boundary root]]
    set end_delay [library_delay [dict get $boundary tree_end]]
    set gate_delay [library_delay [dict get $boundary gate_out]]
    dict set split [get_full_name $cell] [dict create trunk $root_delay tree [expr {$end_delay - $root_delay}] \
      gate [expr {$gate_delay - $end_delay}] leaf [expr {[library_delay $times] - $gate_delay}]]
    dict set roots [dict get $shape root] 1
    dict set root_of [get_full_name $cell] [dict get $shape root]
    if {$gate ne ""} {
      dict set gate_of [get_full_name $cell] $gate
    }
  }

  # Judge the insertion at the worst flop, late with the constraints' derate
  if {![dict size $flops]} {
    if {$judged} {
      fail "$name reaches no flop"
    }
    continue
  }
  lassign [spread $late] lowest low_flop average highest high_flop
  set message [format "%s insertion at %d flops, late with the derate: worst %.1f ps (%s), mean %.1f ps, min %.1f ps (%s)" \
    $name [dict size $late] $highest $high_flop $average $lowest $low_flop]
  if {!$judged} {
    say "$message, no target"
  } elseif {$corner ne $insertion_corner} {
    say "$message, judged at [string toupper $insertion_corner] only"
  } elseif {$highest <= $insertion_limit_ps} {
    pass "$message, target $insertion_limit_ps ps"
  } else {
    fail "$message, over the $insertion_limit_ps ps target"
  }
  lassign [spread $flops] lowest low_flop average highest high_flop
  say [format "%s library delay at %d flops, the midpoint of early and late: max %.1f ps (%s), mean %.1f ps, min %.1f ps (%s)" \
    $name [dict size $flops] $highest $high_flop $average $lowest $low_flop]

  # Report the portions at the worst flop and their means, and the largest
  # of each against its allocation
  if {$judged} {
    lassign [spread $late] - - - - worst_flop
    if {[dict exists $split $worst_flop]} {
      set parts [dict get $split $worst_flop]
      say [format "%s split at the worst flop %s: trunk %.1f, tree %.1f, gate %.1f, leaf %.1f ps" \
        $name $worst_flop {*}[lmap portion $portions {dict get $parts $portion}]]
    } elseif {[dict size $split]} {
      fail "$name split: the worst flop $worst_flop has no portions"
    }
    if {[dict size $roots] > 1} {
      say "note: the trunk ends in [dict size $roots] roots: [join [lrange [dict keys $roots] 0 4] {, }]"
    }
    if {[dict size $split]} {
      set means [lmap portion $portions {mean [lmap {flop parts} $split {dict get $parts $portion}]}]
      say [format "%s split, mean of %d flops (%d gated, gate 0 for the rest): trunk %.1f, tree %.1f, gate %.1f, leaf %.1f ps" \
        $name [dict size $split] $gated {*}$means]
      foreach portion $portions {
        set values [dict create]
        dict for {flop parts} $split {
          dict set values $flop [dict get $parts $portion]
        }
        lassign [spread $values] - - - highest high_flop
        set allocation [dict get $allocations $portion]
        set where $high_flop
        if {$portion eq "trunk"} {
          set where "port to [dict get $root_of $high_flop]"
        } elseif {$portion eq "gate" && [dict exists $gate_of $high_flop]} {
          set where "[dict get $gate_of $high_flop] to $high_flop"
        }
        set message [format "%s %s portion, largest %.1f ps (%s)" $name $portion $highest $where]
        if {$corner ne $allocation_corner} {
          say "$message, allocation $allocation ps read at [string toupper $allocation_corner] only"
        } elseif {$highest <= $allocation} {
          say "$message, within its $allocation ps allocation"
        } else {
          say [format "%s, %.1f ps over its %.1f ps allocation (a report line; the limits are the insertion and the skew)" \
            $message [expr {$highest - $allocation}] $allocation]
        }
      }
    } else {
      fail "$name split: no flop has its portions, since no clock path passes the ${trunk_prefix}* trunk"
    }
    if {[llength $problems]} {
      fail "$name tree structure broken at [llength $problems] flops: [join [lrange $problems 0 4] {; }]"
    }
    set message "$name leaves, at most one buffer level from a gate to its flops"
    if {[llength $deep_leaves]} {
      fail "$message: [llength $deep_leaves] flops have more, [join [lrange $deep_leaves 0 4] {, }]"
    } elseif {[dict size $split]} {
      pass "$message: $gated gated flops"
    }
  }

  # Judge the spread and window at the port registers, chain ends included
  set latencies [dict filter $flops script {flop delay} {dict exists $port_registers $flop}]
  if {[dict size $latencies]} {
    set kinds [lmap flop [dict keys $latencies] {dict get $port_registers $flop}]
    set makeup [format "%d from inputs, %d more to outputs, %d more chain ends" [llength [lsearch -all $kinds input]] \
      [llength [lsearch -all $kinds output]] [llength [lsearch -all $kinds chain]]]
    lassign [spread $latencies] lowest low_flop average highest high_flop
    set skew [expr {$highest - $lowest}]
    set window [expr {max($highest - $average, $average - $lowest)}]
    set far [expr {$highest - $average >= $average - $lowest ? $high_flop : $low_flop}]
    set message [format "%s skew at %d port registers (%s) %.1f ps, from %.1f ps (%s) to %.1f ps (%s)" \
      $name [dict size $latencies] $makeup $skew $lowest $low_flop $highest $high_flop]
    if {!$judged} {
      say "$message, no target"
    } elseif {$skew <= $skew_limit_ps} {
      pass "$message, target $skew_limit_ps ps"
    } else {
      fail "$message, over the $skew_limit_ps ps target"
    }
    set message [format "%s window at the port registers: mean %.1f ps, farthest %.1f ps from it (%s)" \
      $name $average $window $far]
    if {!$judged} {
      say "$message, no target"
    } elseif {$window <= $window_limit_ps} {
      pass "$message, limit $window_limit_ps ps"
    } else {
      fail "$message, over the $window_limit_ps ps limit"
    }
  } elseif {$judged} {
    fail "$name clocks no port register"
  }
  if {[llength $missed]} {
    set message "$name has no traced or propagated arrival at [llength $missed] register clock pins: [join [lrange $missed 0 4] {, }]"
    if {$judged} {
      fail $message
    } else {
      say $message
    }
  }

  # Judge each SRAM's lead over the registers that drive its inputs, and the
  # hold slack at those inputs
  if {!$judged} {
    continue
  }
  set sram_count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
      continue
    }
    incr sram_count
    set macro [sta::find_instance [$inst getName]]
    set macro_name [get_full_name $macro]
    if {![dict exists $srams $macro_name]} {
      fail "$name SRAM $macro_name has no clock arrival"
      continue
    }
    set arrival_ps [dict get $srams $macro_name]
    set inputs [lmap pin [get_pins -of_objects $macro -filter "direction==input"] {
      expr {[get_name $pin] eq "clk" ? [continue] : $pin}
    }]
    set drivers {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat -trace_arcs enabled] {
      set flop [get_full_name [get_cells -of_objects $start]]
      if {[get_property $start is_register_clock] && [dict exists $flops $flop]} {
        dict set drivers $flop [dict get $flops $flop]
      }
    }
    if {![dict size $drivers]} {
      fail "$name SRAM $macro_name: no register drives its inputs"
      continue
    }
    set lead [expr {[mean [dict values $drivers]] - $arrival_ps}]
    set ends [sta::find_timing_paths -to $inputs -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set message [format "%s SRAM %s (%s): clock %.1f ps, lead over the mean of its %d input registers %.1f ps" \
      $name $macro_name [get_property $macro ref_name] $arrival_ps [dict size $drivers] $lead]
    if {![llength $ends]} {
      fail "$message, and no hold check at its inputs"
      continue
    }
    set slack ""
    foreach end $ends {
      if {$slack eq "" || [$end slack] * 1e12 < $slack} {
        set slack [expr {[$end slack] * 1e12}]
        set worst_pin [get_full_name [$end pin]]
      }
    }
    set message [format "%s, worst hold slack %.1f ps (%s)" $message $slack $worst_pin]
    if {$corner ne $hold_corner} {
      say "$message, judged at [string toupper $hold_corner] only"
    } elseif {$slack >= $hold_limit_ps} {
      pass "$message, target $hold_limit_ps ps"
    } else {
      fail "$message, under the $hold_limit_ps ps target"
    }
  }
  if {$sram_count == 0} {
    fail "$name reaches no SRAM ([join $sram_masters {, }])"
  }
}

# Judge the clock slew at every register clock pin
set slews {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set worst ""
  foreach transition {rise fall} {
    set value [get_property $pin slew_max_$transition]
    if {[string is double -strict $value]} {
      set value [expr {[sta::time_ui_sta $value] * 1e12}]
      set worst [expr {$worst eq "" ? $value : max($worst, $value)}]
    }
  }
  if {$worst eq ""} {
    fail "no slew at the clock pin [get_full_name $pin]"
    continue
  }
  dict set slews [get_full_name $pin] $worst
}
if {[dict size $slews]} {
  lassign [spread $slews] - - average highest high_pin
  set over [dict keys [dict filter $slews script {pin value} {expr {$value > $slew_limit_ps}}]]
  set message [format "clock slew at %d register clock pins: worst %.1f ps (%s), mean %.1f ps, %d above %.0f ps" \
    [dict size $slews] $highest $high_pin $average [llength $over] $slew_limit_ps]
  if {[llength $over]} {
    append message " ([join [lrange $over 0 4] {, }])"
  }
  if {$corner ne $slew_corner} {
    say "$message, judged at [string toupper $slew_corner] only"
  } elseif {![llength $over]} {
    pass "$message, limit $slew_limit_ps ps"
  } else {
    fail "$message, over the $slew_limit_ps ps limit"
  }
} else {
  fail "no register clock pin to measure the slew at"
}

finish
