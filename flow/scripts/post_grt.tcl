# Slew repair again after global routing's timing repair (POST_GLOBAL_ROUTE_TCL)

# The stock global-route step repairs slew first and timing second, and nothing repairs slew after the timing
# repair. In release run 1 the partition left that step with 5 pins over the slew limit, all on one net
# (net4509: the placement buffer place4510, a BUFx2, driving six OR2 gates over about 70 um), after
# repair_timing had removed 129 buffers; sign-off read 0.368 ns against 0.32 ns on them. repair_design runs
# here once more with the same margins, then the cells it added are legalized and their nets routed again.
proc post_grt_slew_repair {} {
  set before [sta::max_slew_violation_count]
  puts "post_grt: $before pins over the slew limit after the timing repair"
  if {$before == 0} {
    return
  }
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_slew.rpt
  estimate_parasitics -global_routing
  set after [sta::max_slew_violation_count]
  puts "post_grt: $after pins over the slew limit after the second slew repair"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  check_placement -verbose
}
post_grt_slew_repair
