# Constraints view of one mode

set check_name handoff_sdc
source [file join [file dirname [info script]] handoff_common.tcl]

set mode_sdc [input_file HANDOFF_MODE_SDC]
set sdc_path [output_file HANDOFF_OUT]
read_final

# Load every corner, so that the port budgets' reference register lies near
# the mean arrival at all of them, as the SDC's at_mean_arrival picks it
set corners [dict keys $corner_tags]
define_corners {*}$corners
set spef_path [input_file HANDOFF_SPEF]
foreach corner $corners {
  foreach library [corner_libraries $corner] {
    if {[catch {read_liberty -corner $corner $library} message]} {
      stop "the Liberty file $library does not load ($message)"
    }
  }
  say "corner $corner: reading $spef_path"
  if {[catch {read_spef -corner $corner $spef_path} message]} {
    stop "cannot read the parasitics $spef_path ($message)"
  }
}

# Read the mode from the project's root, as sign-off does, with the tree built
set ::clock_tree_built 1
say "reading $mode_sdc"
if {[catch {read_sdc $mode_sdc} message]} {
  stop "cannot read the constraints $mode_sdc ($message)"
}
if {[llength [all_clocks]] == 0} {
  stop "$mode_sdc defines no clock"
}
foreach {name pin} [array get ::clock_arrival::chosen] {
  say "port budgets of [lindex [split $name ,] 0] count from [lindex [split $name ,] 1]"
}

# Write the constraints flat, every name resolved
say "writing $sdc_path"
if {[catch {write_sdc -no_timestamp $sdc_path} message]} {
  stop "write_sdc failed ($message)"
}

# Sort each run of cell derates, which write_sdc lists in an order that
# changes from session to session, so that a rebuild gives the same bytes
set input [open $sdc_path]
set lines [split [read -nonewline $input] "\n"]
close $input
set sorted {}
set run {}
foreach line [concat $lines [list ""]] {
  if {[string match {set_timing_derate -cell_delay *} $line]} {
    lappend run $line
    continue
  }
  lappend sorted {*}[lsort $run]
  set run {}
  lappend sorted $line
}
set output [open $sdc_path w]
puts -nonewline $output [join [lrange $sorted 0 end-1] "\n"]
puts $output ""
close $output
say "sorted the cell derates of $sdc_path"
finish
