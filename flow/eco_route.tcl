# Detailed routing of the timing ECO

set block_start [clock seconds]

# Print a step's wall time and the session's peak memory so far
proc progress {step} {
  global block_start
  set status [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $status] -> peak
  close $status
  puts [format "eco_route: %s done at %d s, peak memory %.2f GB" \
    $step [expr {[clock seconds] - $block_start}] [expr {$peak / 1048576.0}]]
}

# Destroy a net's detailed wiring, keeping its guides
proc clear_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# Read the repaired placement and its guides
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_grt.odb 6_0_eco_grt.sdc
if {![grt::have_routes]} {
  error "eco_route: 6_0_eco_grt.odb holds no global routes"
}
set block [ord::get_db_block]
progress "reading"

# Name the held nets that violations put against routed ones, with the
# first such violation, and count those between held nets or supply
# wiring alone
proc read_offenders {report routed} {
  global block
  set offenders {}
  set standing 0
  foreach entry [lrange [split [string map [list "violation type: " \x01] $report] \x01] 1 end] {
    set type [lindex [split $entry "\n"] 0]
    set layer "?"
    regexp {on Layer (\S+)} $entry -> layer
    set sources [lmap {- name} [regexp -all -inline {net:(\S+)} $entry] {set name}]
    if {![llength [lmap name $sources {expr {[dict exists $routed $name] ? $name : [continue]}}]]} {
      incr standing
      continue
    }
    foreach name $sources {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $routed $name] && ![dict exists $offenders $name]} {
        dict set offenders $name "$type on $layer with [join $sources { and }]"
      }
    }
  }
  return [list $offenders $standing]
}

# Add a keep-out on the mark's layer over each mark between a routed net
# and a held one, grown by the layers' corner spacing of 20 nm, so that the
# next round routes the ECO's net clear of the held net's corner; return
# how many are new
proc add_keepouts {report routed path} {
  global block
  set dbu [$block getDbUnitsPerMicron]
  set grow [expr {round(0.02 * $dbu)}]
  set known [dict create {*}[concat {*}[lmap line [read_names $path] {list $line 1}]]]
  set added 0
  set output [open $path a]
  foreach entry [lrange [split [string map [list "violation type: " \x01] $report] \x01] 1 end] {
    set sources [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $entry] {set name}]]
    set mine [lmap name $sources {expr {[dict exists $routed $name] ? $name : [continue]}}]
    set held [lmap name $sources {expr {[dict exists $routed $name] || $name in {VDD VSS} ? [continue] : $name}}]
    if {![llength $mine] || ![llength $held]} {
      continue
    }
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $entry -> x1 y1 x2 y2 layer]} {
      error "eco_route: cannot read the place of a mark: [string range $entry 0 200]"
    }
    set line [format "%s %d %d %d %d" $layer [expr {round($x1 * $dbu) - $grow}] [expr {round($y1 * $dbu) - $grow}] \
      [expr {round($x2 * $dbu) + $grow}] [expr {round($y2 * $dbu) + $grow}]]
    if {![dict exists $known $line]} {
      dict set known $line 1
      puts $output $line
      incr added
    }
  }
  close $output
  return $added
}

# Count the marks on routed nets by type and by what they lie against
proc count_kinds {report routed} {
  set kinds {}
  foreach entry [lrange [split [string map [list "violation type: " \x01] $report] \x01] 1 end] {
    set type [lindex [split $entry "\n"] 0]
    set sources [lsort -unique [lmap {- name} [regexp -all -inline {net:(\S+)} $entry] {set name}]]
    set mine [lmap name $sources {expr {[dict exists $routed $name] ? $name : [continue]}}]
    if {![llength $mine]} {
      continue
    }
    if {[llength $sources] == 1} {
      set against "one net"
    } elseif {[lsearch -exact $sources VDD] >= 0 || [lsearch -exact $sources VSS] >= 0} {
      set against supply
    } elseif {[llength $mine] == [llength $sources]} {
      set against routed
    } else {
      set against held
    }
    dict incr kinds "$type against $against"
  }
  return [join [lmap {kind count} $kinds {set kind "$count $kind"}] ", "]
}

# Route only the ECO's nets among held wires: the scratch session reads
# the DEF, holds every other net (ECO_HOLD) and routes the listed nets, and
# their wiring is copied back here
set mode $::env(ECO_ROUTE_MODE)
if {$mode eq "held"} {
  set flow_dir [file dirname [info script]]
  source $flow_dir/eco_splice.tcl
  set ::env(ECO_TECH_LEF) $::env(TECH_LEF)
  set ::env(ECO_LEFS) [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
  set ::env(ECO_DEF_IN) $::env(OBJECTS_DIR)/6_0_eco_patched.def
  set ::env(ECO_DEF_OUT) $::env(OBJECTS_DIR)/6_0_eco_routed.def
  set ::env(ECO_DRC_REPORT) $::env(REPORTS_DIR)/6_0_eco_drc.rpt
  set ::env(ECO_ROUTE_ARGS) $::env(DETAILED_ROUTE_ARGS)
  write_def $::env(ECO_DEF_IN)
  progress "writing the patched DEF"

  # Stop on any standing net whose connections or wiring differ from the
  # release's, before routing and again after the splice
  set release_def $::env(ECO_SOURCE)/6_final.def
  set changed_file $::env(RESULTS_DIR)/6_0_eco_changed.txt
  exec $::env(PYTHON_EXE) $flow_dir/../scripts/eco_wires.py --held-only \
    $release_def $::env(ECO_DEF_IN) $changed_file >@ stdout 2>@ stderr
  progress "standing wiring compared before routing"

  # Route, and where the router leaves violations against held nets, route
  # those nets again with the ECO's, naming each with the violation that
  # frees it. A violation between held nets alone, or a held net and the
  # supply wiring, is the router's reading of standing wiring that the
  # release's own check passed, and frees nothing. A held wire that crosses
  # a new cell's pins, where fill stood, cannot move while it is held. A
  # dont-touch held net that the router reroutes all the same is named, and
  # its new wiring is copied with the ECO's, since the ECO's wiring was
  # routed against it.
  set names [read_names $::env(RESULTS_DIR)/6_0_eco_nets.txt]
  set ::env(ECO_NETS) $::env(OBJECTS_DIR)/6_0_eco_route_nets.txt
  set ::env(ECO_CELLS) $::env(RESULTS_DIR)/6_0_eco_cells.txt
  set ::env(ECO_FREED) $::env(OBJECTS_DIR)/6_0_eco_freed.txt
  set rounds $::env(ECO_ROUTE_ROUNDS)
  set freed {}
  set moved {}
  set ::env(ECO_KEEPOUTS) $::env(OBJECTS_DIR)/6_0_eco_keepouts.txt
  close [open $::env(ECO_KEEPOUTS) w]
  for {set round 1} {1} {incr round} {
    set output [open $::env(ECO_NETS) w]
    puts $output [join $names "\n"]
    close $output
    exec openroad -no_init -no_splash -exit $flow_dir/eco_held_route.tcl \
      >@ stdout 2>@ stderr
    progress "held-wire routing, round $round"
    foreach name [read_names $::env(ECO_FREED)] {
      if {$name ne "" && [lsearch -exact $names $name] < 0} {
        lappend names $name
        lappend freed $name
      }
    }
    if {$::env(ECO_HOLD) eq "dont_touch"} {
      set rule_nets [lmap net [$block getNets] {expr {[$net getNonDefaultRule] ne "NULL" ? [$net getName] : [continue]}}]
      set output [open $::env(ECO_NETS) w]
      puts $output [join [concat $names $rule_nets] "\n"]
      close $output
      set moved_file $::env(OBJECTS_DIR)/6_0_eco_moved_$round.txt
      exec $::env(PYTHON_EXE) $flow_dir/../scripts/eco_wires.py --held-only --moved $moved_file \
        $::env(ECO_DEF_IN) $::env(ECO_DEF_OUT) $::env(ECO_NETS) >@ stdout 2>@ stderr
      foreach name [read_names $moved_file] {
        if {$name ne ""} {
          puts "eco_route: round $round: the router rerouted held net $name"
          lappend names $name
          lappend moved $name
        }
      }
      progress "held wiring compared after round $round"
    }
    set added 0
    set drc_file [open $::env(ECO_DRC_REPORT)]
    set report [read $drc_file]
    close $drc_file
    set routed [dict create {*}[concat {*}[lmap name $names {list $name 1}]]]
    lassign [read_offenders $report $routed] offenders standing
    set violations [regexp -all {violation type:} $report]
    puts "eco_route: round $round: $violations violations, $standing of them between held nets or held and supply wiring alone, [dict size $offenders] held nets against routed ones, [llength $freed] nets freed where they cross new cells so far"

    # Check every rule around the routed nets in the database, with the
    # held nets as ordinary wiring again, since the router checks no
    # corner-to-corner spacing against the special wiring that holds them.
    # With ECO_CHECK_FREES the held nets that the marks name go into the
    # next round; two rounds halved the corner marks (ninth ECO run). The
    # check runs in a session of its own: a second check in one session
    # judged the first one's wiring again.
    if {$::env(ECO_CHECK_TILE) > 0} {
      splice_routed $::env(ECO_DEF_OUT) $names
      set check_file $::env(REPORTS_DIR)/6_0_eco_check_$round.rpt
      set ::env(ECO_CHECK_ODB) $::env(OBJECTS_DIR)/6_0_eco_check.odb
      set ::env(ECO_CHECK_NETS) $::env(OBJECTS_DIR)/6_0_eco_check_nets.txt
      set ::env(ECO_CHECK_REPORT) $check_file
      set output [open $::env(ECO_CHECK_NETS) w]
      puts $output [join $names "\n"]
      close $output
      write_db $::env(ECO_CHECK_ODB)
      exec openroad -no_init -no_splash -exit $flow_dir/eco_check.tcl >@ stdout 2>@ stderr
      file delete $::env(ECO_CHECK_ODB)
      set check_input [open $check_file]
      set check_report [read $check_input]
      close $check_input
      lassign [read_offenders $check_report $routed] check_offenders check_standing
      set marks [regexp -all {violation type:} $check_report]
      puts "eco_route: round $round: the database check marks $marks violations, $check_standing of them between held nets or held and supply wiring alone, [dict size $check_offenders] held nets against routed ones"
      puts "eco_route: round $round: marks on routed nets by kind: [count_kinds $check_report $routed]"
      if {$::env(ECO_CHECK_FREES)} {
        incr violations $marks
        set offenders [dict merge $check_offenders $offenders]
      }
      if {$::env(ECO_CHECK_KEEPOUTS)} {
        set added [add_keepouts $check_report $routed $::env(ECO_KEEPOUTS)]
        puts "eco_route: round $round: $added keep-outs at marks between routed and held nets, [llength [read_names $::env(ECO_KEEPOUTS)]] in all"
      }
      progress "database check, round $round"
    }
    if {$round == $rounds || (($violations == 0 || [dict size $offenders] == 0) && $added == 0)} {
      break
    }
    dict for {name reason} $offenders {
      puts "eco_route: round $round frees held net $name: $reason"
    }
    lappend names {*}[dict keys $offenders]
  }
  splice_routed $::env(ECO_DEF_OUT) $names
  set output [open $::env(RESULTS_DIR)/6_0_eco_routed_nets.txt w]
  puts $output [join $names "\n"]
  close $output
  puts "eco_route: wiring of [llength $names] nets copied from the held-wire router, [llength $freed] of them freed where they crossed new cells, [llength $moved] held nets that the router rerouted"
  set output [open $::env(RESULTS_DIR)/6_0_eco_moved.txt w]
  puts $output [join $moved "\n"]
  close $output
  set output [open $::env(RESULTS_DIR)/6_0_eco_freed.txt w]
  puts $output [join $freed "\n"]
  close $output
  progress "splicing"
  set spliced_def $::env(OBJECTS_DIR)/6_0_eco_spliced.def
  set rerouted_file $::env(OBJECTS_DIR)/6_0_eco_rerouted.txt
  set output [open $rerouted_file w]
  puts $output [join [lsort -unique [concat $names [read_names $changed_file]]] "\n"]
  close $output
  write_def $spliced_def
  exec $::env(PYTHON_EXE) $flow_dir/../scripts/eco_wires.py \
    $release_def $spliced_def $rerouted_file --routed $::env(ECO_DEF_OUT) >@ stdout 2>@ stderr
  progress "standing wiring compared after the splice"
  if {[check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]} {
    error "eco_route: antenna violations on the held-wire routing"
  }
  if {![design_is_routed]} {
    error "eco_route: unrouted nets remain"
  }
  set drc_file [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
  set drc_count [regexp -all {violation type:} [read $drc_file]]
  close $drc_file
  puts "eco_route: $drc_count routing violations left"
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  progress "fill and writing"
  exit 0
}

# Choose what to route. "full" destroys every signal net's wiring and
# routes the whole die again from the guides: the first routing's for the
# nets that the ECO left alone, the incremental global route's for the
# others. "incremental" keeps the wiring of every net that the ECO left
# alone and drops its guides, so that only the ECO's new and cleared nets
# are routed; on release 1.0 the router then marked over 1.26 million
# violations by 30% of its first pass (runs/eco_release.rst), so "full" is
# the default.
set kept 0
set cleared 0
set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    if {$mode eq "full"} {
      incr cleared [clear_wire $net]
    } elseif {$mode eq "incremental"} {
      $net clearGuides
      incr kept
    } else {
      error "eco_route: ECO_ROUTE_MODE is '$mode', not full, incremental or held"
    }
  } elseif {[llength [$net getGuides]] > 0} {
    incr open_nets
  }
}
puts "eco_route: $mode routing: wiring of $cleared nets cleared, guides of $kept wired nets dropped, $open_nets unwired nets with guides"

# Take the flow's router arguments, as the route stage does
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt {*}$::env(DETAILED_ROUTE_ARGS)]
set_thread_count $::env(ECO_ROUTE_THREADS)

# Route in detail. The router can stop on a pin without access (DRT-1231)
# on a net that the ECO left alone: clear that net's wiring too and route
# again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {tee -variable route_log [list detailed_route {*}$route_args]} message]} {
    break
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 3} {
    error "eco_route: detailed routing failed ($message) on attempt $attempt"
  }
  set cleared 0
  foreach {line pin} $pins {
    if {[string match PIN/* $pin]} {
      set net [[$block findBTerm [string range $pin 4 end]] getNet]
    } else {
      set cut [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    }
    incr cleared [clear_wire $net]
  }
  puts "eco_route: DRT-1231 on [expr {[llength $pins] / 2}] pins, wiring of $cleared more nets cleared"
}
unset route_log
progress "detailed routing"

# Repair antennas as the route stage does
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}
set drc_file [open $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
set drc_count [regexp -all {violation type:} [read $drc_file]]
close $drc_file
puts "eco_route: $drc_count routing violations left"
progress "antenna repair"

# Fill, connect the new cells' supplies and write the layout
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
progress "fill and writing"
