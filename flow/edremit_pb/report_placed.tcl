# Placed timing, with placement parasitics: setup at the slow corner, hold at both

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(TOP_ODB)] [file rootname [file tail $::env(TOP_ODB)]].sdc
estimate_parasitics -placement

puts "report_placed: worst setup slack and total negative slack, worst hold slack"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators -max_count 10

puts "report_placed: worst endpoints at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
foreach clock {clk pclk} {
  report_checks -path_delay max -scenes slow -to [all_registers -clock $clock] -group_path_count 1 \
    -fields {slew cap fanout} -digits 1
}
report_checks -path_delay max -scenes slow -to [all_outputs] -group_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -scenes slow -from [all_inputs -no_clocks] -group_path_count 1 -fields {slew cap fanout} -digits 1
