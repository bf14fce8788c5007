# After the clock tree: port budgets against the built tree, then timing repair

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
