# Placed timing of a level in the functional mode at both corners, with the worst setup paths at the slow one
# and the worst hold paths at the fast one

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/placed_timing.rpt
sta::redirect_file_begin $report
puts "Functional mode, [file tail $::env(RESULTS_DIR)/3_place.odb], placement parasitics"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -group_path_count 60 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout}
report_checks -path_delay min -scenes fast -group_path_count 10 -format end

# Hit path across the bank boundary
# The command register of T2 reaches the back-pointer macro through cmd_set, and the bank's rd_ register
# reaches the response register through the landing bypass and both return mux stages.
if {[llength [get_cells -quiet u_bank*]]} {
  puts "\nHit path into the banks"
  report_checks -path_delay max -scenes slow -to [get_pins {u_bank*/cmd_set[*]}] -group_path_count 1
  puts "\nHit path out of the banks"
  report_checks -path_delay max -scenes slow -from [get_pins {u_bank*/rd_data[*] u_bank*/rd_valid}] \
    -group_path_count 1
}

# Misses beyond 5% of the period, by start and end register
# Bit indices are folded, so that each line names one group of registers.
set limit [expr {-0.05 * [get_property [get_clocks clk] period]}]
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  regsub -all {\[[0-9]+\]} $start {[*]} start
  regsub -all {\[[0-9]+\]} $end {[*]} end
  regsub {\$_[A-Z0-9_]+_/} $start {/} start
  regsub {\$_[A-Z0-9_]+_/} $end {/} end
  set slack [get_property $path slack]
  set key [list $start $end]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 1]
  } else {
    lassign [dict get $groups $key] worst count
    dict set groups $key [list [expr {min($worst, $slack)}] [incr count]]
  }
}
puts "\nSetup misses beyond [format %.0f [expr {-$limit}]] ps at the slow corner, by register group"
puts [format "%9s %9s  %s" "worst ps" endpoints "start -> end"]
foreach key [lsort -command {apply {{a b} {upvar groups groups; expr {[lindex [dict get $groups $a] 0] < [lindex [dict get $groups $b] 0] ? -1 : 1}}}} [dict keys $groups]] {
  lassign [dict get $groups $key] worst count
  puts [format "%9.1f %9d  %s -> %s" $worst $count [lindex $key 0] [lindex $key 1]]
}
sta::redirect_file_end
puts "Timing report in $report"
