# Scan chains of a slice after its tree, stitched again by clock tap as the flow does, with hold timed before and after

source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(TRIAL_DATABASE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints as in the hold round
set ::clock_tree_built 1
read_sdc constraints/llc_slice_func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc report_trial {label} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    set scene [sta::find_scene $corner]
    set count [llength [find_timing_paths -path_delay min -scene $scene -group_path_count 20000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts [format "Scan order trial, %s, %s: hold %.1f ps (total %.1f ps, %d endpoints)" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}] \
      $count]
  }
}
report_trial "as stitched"

# Hold slack of every scan input as stitched
# slack_min is the worst over the corners read.
set scan_slack [dict create]
foreach pin [get_pins -hierarchical */SI] {
  dict set scan_slack [get_full_name $pin] [get_property $pin slack_min]
}
source $::env(FLOW_DIR)/scan_order_by_tap.tcl

# Hops that crossed taps, as stitched
set slacks {}
foreach name $::scan_order_crossings {
  if {![dict exists $scan_slack $name]} {
    error "no timing for $name"
  }
  lappend slacks [dict get $scan_slack $name]
}
set slacks [lsort -real $slacks]
set negative 0
foreach slack $slacks {
  if {$slack < 0} {
    incr negative
  }
}
puts [format "Scan order trial: %d hops crossed taps, %d of them under 0 ps of hold, lowest %.1f ps, median %.1f ps" \
  [llength $slacks] $negative [lindex $slacks 0] [lindex $slacks [expr {[llength $slacks] / 2}]]]

report_trial "by tap"
