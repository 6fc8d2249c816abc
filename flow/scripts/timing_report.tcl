# worst setup paths of the placed level
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max > $report
report_tns -max >> $report
report_checks -path_delay max -group_path_count 400 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {capacitance slew fanout} >> $report
puts "Timing report: $report"
