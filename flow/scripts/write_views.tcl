# Hand-off timing view of one corner, and the abstract with the slow one

# Each corner is written in a session of its own: with several corners loaded, the fast view took the
# slow corner's clock-to-output and hid hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "write_views: one corner a session, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set source $::env(VIEW_SOURCE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source.odb

# The view's SDC gives the clock port no driving cell, because the top's own tree drives it and the
# model would otherwise count that cell into every arc.
set ::env(PART_VIEW_SDC) 1
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)

if {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  puts "write_views: no $source.spef, parasitics estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Mean clock arrival at the port registers, which the top's tree allows for at the partition's clk pin
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [port_registers]
set arrival_sum 0.0
foreach inst $port_registers {
  set arrival_sum [expr {$arrival_sum + [get_property [get_pins $inst/CLK] arrival_max_rise]}]
}
set arrival_count [llength $port_registers]
if {$arrival_count == 0} {
  error "write_views: no port registers found for the clock arrival"
}
puts "write_views: $arrival_count port registers"
set latency_file [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.latency w]
puts $latency_file [format "%.1f" [expr {$arrival_sum / $arrival_count}]]
close $latency_file

write_timing_model -scene $view_corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
  write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
}
