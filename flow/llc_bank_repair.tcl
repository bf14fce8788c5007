# Repair of the routed bank against its extracted parasitics, rerouting only what the repair touched

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# Constraints and parasitics
# The flow constraints are read again against the built tree, and every corner gets the final report's
# extraction, since one spef read for all corners left fast-corner hold off in earlier work.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/../base/6_final.spef
}
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Cells as they stand
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Slew, setup and hold
# Sign-off's slew limit is the SDC's 320 ps at SS, which the clock gates' enables broke. Setup keeps
# 30 ps in hand, because placement-style estimates of the new wires read about that much better than
# extraction did.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 15 -verbose

# Legalizing only what the repair added or resized
# A first run legalized every cell, which moved 9,067 nets' worth of neighbours, and the incremental route
# of them had not ended after 40 minutes. Unchanged cells are locked while the new ones find their sites.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose cells changed or moved
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Repair: [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 -droute_end_iter 20

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/5_route.sdc
