# ECO scan link slew check

# Extract the routed ECO layout in a scratch session that writes no
# database, and judge slew and capacitance at the slow corner against the
# Liberty limits: every violator fails, and the new flops' scan inputs and
# outputs and the link buffers are listed with their slew.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_slew: $name is not set"
  }
  return $::env($name)
}

# Read the layout at the slow corner alone
define_corners slow
foreach lib [setting SLOW_LIB_FILES] {
  read_liberty -corner slow $lib
}
set odb [setting ECO_SLEW_ODB]
read_db $odb
read_sdc [file rootname $odb].sdc
puts "eco_slew: reading $odb"

# Extract and annotate
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [setting RCX_RULES]
set spef [setting ECO_SLEW_SPEF]
write_spef $spef
read_spef -corner slow $spef
puts "eco_slew: extracted into $spef"

# List the scan links' pins
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {regs/*count_max*} $name]} {
    lappend pins "$name/SI" "$name/QN"
  } elseif {[string match {eco_count_max_scan_link*} $name]} {
    lappend pins "$name/A" "$name/Y"
  }
}
if {[llength $pins] == 0} {
  error "eco_slew: no ECO flop or scan link buffer in $odb"
}
set worst 0.0
foreach name $pins {
  set pin [get_pins $name]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set worst [expr {max($worst, $slew)}]
  puts [format "eco_slew: %-60s %7.1f ps" $name $slew]
}
puts [format "eco_slew: worst scan link slew %.1f ps" $worst]

# Fail on any slew or capacitance violator
set slew_count [sta::max_slew_violation_count]
set cap_count [sta::max_capacitance_violation_count]
report_check_types -max_slew -max_capacitance -violators -digits 1
puts "eco_slew: $slew_count slew and $cap_count capacitance violators at the slow corner"
if {$slew_count + $cap_count > 0} {
  puts "eco_slew: FAIL"
  exit 1
}
puts "eco_slew: PASSED"
