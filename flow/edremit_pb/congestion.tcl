# Global route of the placed database, for its overflow, before the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TOP_ODB)] [file rootname [file tail $::env(TOP_ODB)]].sdc
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_placed.rpt -verbose \
  -allow_congestion
