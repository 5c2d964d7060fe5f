# ECO routing trial: one incremental pass on the ECO's placement

# Read the repair session's placement, drop the guides of every wired net
# and run the router's first pass alone
read_db $::env(ECO_TRIAL_ODB)
set block [ord::get_db_block]
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    $net clearGuides
    incr dropped
  }
}
puts "eco_trial: guides of $dropped wired nets dropped"
set_thread_count 8
detailed_route -output_drc $::env(ECO_TRIAL_OUT)/eco_trial_incremental_drc.rpt \
  -verbose 1 -drc_report_iter_step 1 -droute_end_iter 1
