# Placed timing at the slow corner: worst paths, slack figures and the endpoints that miss

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(CHECK_ODB)] 3_place.sdc
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew input} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
