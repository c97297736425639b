# Hand-off timing view of the top for one corner, and its abstract with the slow one

# One corner a session, as for the partition: with several corners loaded, the fast view took the slow
# corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "write_top_views: one corner a session, not '$::env(CORNERS)'"
}
set view_corner $::env(CORNERS)
set view_dir $::env(VIEW_DIR)
set source $::env(VIEW_SOURCE)
suppress_message STA 1212
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$source.odb
set spef $::env(RESULTS_DIR)/$source.spef
if {![file exists $spef]} {
  error "write_top_views: no parasitics $spef"
}
read_spef $spef

# The top's SDC drives every input, the clock ports too. The chip's own tree drives clk and pclk, and the
# model would otherwise count a BUFx4 into every arc, so the clock ports are taken out of each
# set_driving_cell while the SDC is read.
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set ports [lmap port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} {
      continue
    }
    set port
  }]
  ::view_set_driving_cell {*}[lrange $args 0 end-1] $ports
}
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell

read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $view_dir
write_timing_model -scene $view_corner $view_dir/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
puts "write_top_views: $view_corner views in $view_dir"
