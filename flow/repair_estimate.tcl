# Setup repair trial on the placed database, to judge placed timing after the buffering and sizing that the
# flow otherwise applies only after the clock tree; the repaired database is kept apart and not used later

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/repair_estimate.rpt
sta::redirect_file_begin $report
puts "Functional mode, [file tail $::env(RESULTS_DIR)/3_place.odb], placement parasitics, before repair"
report_worst_slack -max
report_tns -max
sta::redirect_file_end

repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 3
detailed_placement
estimate_parasitics -placement

sta::redirect_file_append_begin $report
puts "\nAfter repair_timing -setup and detailed placement"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 30 -endpoint_path_count 1 -format end
sta::redirect_file_end
write_db $::env(RESULTS_DIR)/3_place_repair_estimate.odb
puts "Repair estimate in $report"
