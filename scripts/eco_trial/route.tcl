# ECO routing trial: route in detail among the standing wires

# Read the trial's placement; with ECO_TRIAL_DROP=1 drop the guides of
# every wired net, so that only the buffer's two nets are routed
read_db $::env(ECO_TRIAL_OUT)/eco_trial_grt.odb
set block [ord::get_db_block]
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && $::env(ECO_TRIAL_DROP)} {
    $net clearGuides
    incr dropped
  }
}
puts "eco_trial: guides of $dropped wired nets dropped"
set_thread_count 4
detailed_route -output_drc $::env(ECO_TRIAL_OUT)/eco_trial_drc_$::env(ECO_TRIAL_DROP).rpt \
  -verbose 1 -drc_report_iter_step 1 -droute_end_iter 5
