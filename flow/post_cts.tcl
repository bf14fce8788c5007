# After the clock tree: port budgets against the built tree, then timing repair

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Timing before repair
report_clock_latency -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

# Repair
# The slice's stock tree clocks the banks' pins near 550 ps and the top's registers near 1,100 ps at SS, and
# hold repair against that ran out of buffers (RSZ-0060 at 11,833). Until the slice has the trunk of the
# plan, it repairs setup only here, and its hold misses stay open.
if {$::env(DESIGN_NAME) eq "llc_slice"} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
