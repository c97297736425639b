# Partition constraints, one set for all four instances

# Mode
# Sign-off names the mode (func or shift). The flow names none, so it times the functional clock with the
# test inputs free, and repair then sees the scan paths as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "pb_partition.sdc: unknown mode $mode"
}

# An object list that must not be empty, so that a name which matches nothing stops the flow
proc partition_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "pb_partition.sdc: no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# Clock
set period [dict get {flow 833 func 833 shift 10000} $mode]
create_clock -name clk -period $period [partition_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test inputs
if {$mode eq "flow"} {
  # scan_en and test_mode change only between shift and capture, which run at the 10 ns shift clock, so
  # their paths get twelve functional cycles for setup, and hold stays at the launch edge.
  set_multicycle_path -setup 12 -from [partition_ports {scan_en test_mode}]
  set_multicycle_path -hold 11 -from [partition_ports {scan_en test_mode}]
} else {
  # Each sign-off mode holds scan_en and test_mode at its own value: 0 in func, 1 in shift.
  set_case_analysis [expr {$mode eq "shift"}] [partition_ports {scan_en test_mode}]
}

# Interfaces
set south_inputs [partition_ports {rst_n scan_en test_mode scan_in* wr_* rd_* cfg_*}]
set south_outputs [partition_ports {scan_out* rsp_*}]
set west_inputs [partition_ports desc_in_*]
set east_outputs [partition_ports desc_out_*]

set named [expr {[llength $south_inputs] + [llength $west_inputs]}]
if {$named != [llength [all_inputs -no_clocks]]} {
  error "pb_partition.sdc: $named of [llength [all_inputs -no_clocks]] inputs have a budget"
}
set named [expr {[llength $south_outputs] + [llength $east_outputs]}]
if {$named != [llength [all_outputs]]} {
  error "pb_partition.sdc: $named of [llength [all_outputs]] outputs have a budget"
}

# Drivers and loads, as at the top
# The timing views are written without a driver on the clock port, since the top's tree drives it.
if {[info exists ::env(PART_VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The bank model has a typical view only, so its arcs get 10% at both corners.
set banks [get_lib_cells -quiet */fakeram_256x64]
if {[llength $banks] == 0} {
  error "pb_partition.sdc: no Liberty view of fakeram_256x64 is loaded"
}
set_timing_derate -early 0.90 -cell_delay $banks
set_timing_derate -late 1.10 -cell_delay $banks

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budgets by port bus (maximum and minimum, ps), one set for all four instances. The south edge faces the top
# strip, and the descriptor feedthrough enters on the west edge and leaves on the east edge.
set budgets {
  rst_n                 {550 110}
  scan_en               {550 0}
  test_mode             {550 0}
  scan_in*              {400 10}
  wr_valid              {470 40}
  wr_addr*              {550 60}
  wr_data*              {550 0}
  rd_valid              {510 50}
  rd_addr*              {550 40}
  rd_fail_mask*         {510 0}
  cfg_inject_en         {550 0}
  cfg_inject_bank*      {550 0}
  cfg_inject_pattern*   {550 0}
  scan_out*             {320 20}
  rsp_valid             {550 0}
  rsp_error             {550 10}
  rsp_unchecked         {550 20}
  rsp_data*             {550 0}
  desc_in_valid         {240 0}
  desc_in_data*         {270 0}
  desc_out_valid        {290 0}
  desc_out_data*        {240 0}
}
set budgeted {}
foreach {pattern delays} $budgets {
  lassign $delays maximum minimum
  set ports [partition_ports $pattern]
  lappend budgeted {*}$ports
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set_input_delay {*}$outside -max $maximum $ports
    set_input_delay {*}$outside -min $minimum $ports
  } else {
    set_output_delay {*}$outside -max $maximum $ports
    set_output_delay {*}$outside -min $minimum $ports
  }
}
if {[llength $budgeted] != [llength [concat $south_inputs $south_outputs $west_inputs $east_outputs]]} {
  error "pb_partition.sdc: [llength $budgeted] ports have a budget, not every port but clk"
}
