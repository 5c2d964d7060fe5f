# Parasitics view

set check_name handoff_spef
source [file join [file dirname [info script]] handoff_common.tcl]

set spef_path [output_file HANDOFF_OUT]
set method [expr {[info exists ::env(HANDOFF_PARASITICS)] ? $::env(HANDOFF_PARASITICS) : "extract"}]
read_final

if {$method eq "extract"} {
  # Count the extraction rules' RC models. ASAP7's rules have one, which
  # serves every corner.
  set rules_path $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  if {![file readable $rules_path]} {
    stop "cannot read the extraction rules $rules_path"
  }
  set input [open $rules_path]
  set models [regexp -all -line {^DensityModel\s+\d+} [read $input]]
  close $input
  say "the extraction rules $rules_path hold $models RC models"
  if {$models != 1} {
    stop "the rules hold $models RC models; name the model of each corner before extracting more than one"
  }

  # Extract the routed wires with model 0
  define_process_corner -ext_model_index 0 X
  say "extracting with RC model 0"
  if {[catch {extract_parasitics -ext_model_file $rules_path} message]} {
    stop "extraction failed ($message)"
  }
  say "writing $spef_path"
  if {[catch {write_spef $spef_path} message]} {
    stop "write_spef failed ($message)"
  }
} elseif {$method eq "estimate"} {
  # Estimate from placement, for a database that is not routed yet
  read_corner ss
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  say "note: estimating parasitics from placement, not extracting: the view is a test only"
  if {[catch {estimate_parasitics -placement -spef_file $spef_path} message]} {
    stop "cannot estimate parasitics ($message)"
  }
} else {
  stop "HANDOFF_PARASITICS must be extract or estimate, not $method"
}
if {![file exists $spef_path] || [file size $spef_path] == 0} {
  stop "no parasitics written to $spef_path"
}

# Fix the header's date line, which holds the time of writing, so that a
# rebuild of the same layout gives the same bytes
set spef_date {*DATE "Thu Jan 1 00:00:00 1970"}
set input [open $spef_path]
set output [open $spef_path.dated w]
fconfigure $input -translation binary
fconfigure $output -translation binary
set dated 0
for {set line 0} {$line < 20 && [gets $input text] >= 0} {incr line} {
  if {!$dated && [string match {\*DATE *} $text]} {
    set text $spef_date
    set dated 1
  }
  puts $output $text
}
fcopy $input $output
close $input
close $output
if {!$dated} {
  file delete $spef_path.dated
  stop "no *DATE line among the first 20 lines of $spef_path"
}
file rename -force $spef_path.dated $spef_path
say "set the header's date line to $spef_date"
finish
