# Threshold mix check

set check_name check_vt
source [file join [file dirname [info script]] check_common.tcl]

set slvt_limit_percent 28.0
set flavours {L SL R}
set classes {flop clock logic}
set class_names {flop flops clock "clock buffers" logic logic}

set path [input_file CHECK_ODB]
say "reading $path"
set block [open_block $path]

# Trace the clock nets back from every clock pin through buffers,
# inverters and clock gates, up to a port or other logic
set clock_cells {}
set first {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set first [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}
set queue [dict values $first]
set seen {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_flop [$master getName]]} {
      continue
    }
    set clock_input ""
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} {
          set clock_input $pin
        }
      }
    }
    if {$clock_input ne ""} {
      dict set clock_cells [$inst getName] gate
      lappend queue [$clock_input getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]] && [llength $inputs] == 1} {
      dict set clock_cells [$inst getName] buffer
      lappend queue [[lindex $inputs 0] getNet]
    }
  }
}

# Add the tree builder's dummy loads, buffers and inverters that hang on a
# clock net and drive nothing
dict for {name unused} $seen {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $clock_cells [$inst getName]] ||
        ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set drives 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [llength [[$pin getNet] getITerms]] > 1} {
        set drives 1
      }
    }
    if {!$drives} {
      dict set clock_cells [$inst getName] load
    }
  }
}

# Count cells by class and flavour; taps, fill, decap, tie cells and macros aside
set counts {}
foreach class $classes {
  foreach flavour [concat $flavours other] {
    dict set counts $class $flavour 0
  }
}
set aside {}
set strays {flop {} clock {}}
set unknown {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set kind [cell_kind $master]
  if {$kind ne "cell"} {
    dict incr aside $kind
    continue
  }
  if {[is_flop $name]} {
    set class flop
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    set class clock
  } else {
    set class logic
  }
  set flavour [threshold $name]
  if {$flavour ni $flavours} {
    lappend unknown "[$inst getName] ($name)"
    set flavour other
  }
  dict set counts $class $flavour [expr {[dict get $counts $class $flavour] + 1}]
  incr total
  if {$class ne "logic" && $flavour ne "L"} {
    dict lappend strays $class "[$inst getName] ($name)"
  }
}
if {$total == 0} {
  stop "$path holds no standard cells"
}
set flops [tcl::mathop::+ {*}[dict values [dict get $counts flop]]]
if {$flops == 0} {
  stop "$path holds no flops"
}
set left_out {}
dict for {kind count} $aside {
  lappend left_out "$count $kind"
}
set roles [dict values $clock_cells]
set gates [llength [lsearch -all $roles gate]]
set loads [llength [lsearch -all $roles load]]
say "counted $total standard cells; left out [join $left_out {, }]"
say "clock buffers are the [llength [lsearch -all $roles buffer]] buffers and inverters and $gates clock gates between the clock ports and the clock pins, and $loads dummy loads on the clock nets"

# Print the table by class and flavour
say [format "%-14s %8s %8s %8s %8s %8s" class LVT SLVT RVT other total]
foreach class $classes {
  set row [dict get $counts $class]
  say [format "%-14s %8d %8d %8d %8d %8d" [dict get $class_names $class] \
    [dict get $row L] [dict get $row SL] [dict get $row R] [dict get $row other] \
    [tcl::mathop::+ {*}[dict values $row]]]
}
foreach flavour [concat $flavours other] {
  set sum($flavour) 0
  foreach class $classes {
    incr sum($flavour) [dict get $counts $class $flavour]
  }
}
say [format "%-14s %8d %8d %8d %8d %8d" all $sum(L) $sum(SL) $sum(R) $sum(other) $total]
if {[llength [lsearch -all $roles buffer]] == 0} {
  say "note: no buffer or inverter drives a clock pin, so the database has no clock tree yet"
}

# Judge the SLVT share
set share [expr {100.0 * $sum(SL) / $total}]
set message [format "SLVT %.1f%% of standard cells (%d of %d), limit %.0f%%" $share $sum(SL) $total $slvt_limit_percent]
if {$share <= $slvt_limit_percent} {
  pass $message
} else {
  fail $message
}

# Hold flops to LVT
set found [dict get $strays flop]
set count [tcl::mathop::+ {*}[dict values [dict get $counts flop]]]
if {[llength $found]} {
  fail "flops not LVT: [llength $found] of $count, [join [lrange $found 0 9] {, }]"
} else {
  pass "flops all LVT ($count)"
}

# Report the clock cells' flavours. The specification puts clock buffers on
# SLVT, within the SLVT share judged above.
set found [dict get $strays clock]
set count [tcl::mathop::+ {*}[dict values [dict get $counts clock]]]
say "clock buffers and gates: [llength $found] of $count not LVT, such as [join [lrange $found 0 2] {, }]"
if {[llength $unknown]} {
  fail "[llength $unknown] cells of no known flavour: [join [lrange $unknown 0 9] {, }]"
}

finish
