# Top constraints, by clock and interface

# Mode
# Sign-off names the mode (func or shift). The flow names none, so it times the functional clocks with the
# test inputs free, and repair then sees the scan paths as well.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "edremit_pb.sdc: unknown mode $mode"
}

# An object list that must not be empty, so that a name which matches nothing stops the flow
proc top_ports {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched [get_ports -quiet $pattern]
    if {[llength $matched] == 0} {
      error "edremit_pb.sdc: no port matches $pattern"
    }
    lappend found {*}$matched
  }
  return $found
}

# Clocks
set clk_period [dict get {flow 833 func 833 shift 10000} $mode]
set pclk_period 10000
create_clock -name clk -period $clk_period [top_ports clk]
create_clock -name pclk -period $pclk_period [top_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# Test inputs
# Each sign-off mode holds scan_en and test_mode at its own value: 0 in func, 1 in shift.
if {$mode ne "flow"} {
  set_case_analysis [expr {$mode eq "shift"}] [top_ports {scan_en test_mode}]
}

# Interfaces
set write_inputs [top_ports {wr_valid wr_data* wr_queue* wr_start wr_end wr_bytes*}]
set write_outputs [top_ports wr_ready]
set read_inputs [top_ports {dq_valid dq_queue* rd_ready}]
set read_outputs [top_ports {dq_ready rd_valid rd_data* rd_queue* rd_start rd_end rd_bytes* rd_empty rd_error rd_unchecked}]
set desc_inputs [top_ports desc_in_*]
set desc_outputs [top_ports desc_out_*]
set apb_inputs [top_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [top_ports {prdata* pready pslverr}]
set reset_inputs [top_ports {rst_n presetn}]
set test_inputs [top_ports {scan_en test_mode scan_in*}]
set test_outputs [top_ports scan_out*]

set named [expr {[llength $write_inputs] + [llength $read_inputs] + [llength $desc_inputs] + [llength $apb_inputs] \
                 + [llength $reset_inputs] + [llength $test_inputs]}]
if {$named != [llength [all_inputs -no_clocks]]} {
  error "edremit_pb.sdc: $named of [llength [all_inputs -no_clocks]] inputs have a budget"
}
set named [expr {[llength $write_outputs] + [llength $read_outputs] + [llength $desc_outputs] + [llength $apb_outputs] \
                 + [llength $test_outputs]}]
if {$named != [llength [all_outputs]]} {
  error "edremit_pb.sdc: $named of [llength [all_outputs]] outputs have a budget"
}

# Drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The partitions' timing views set no transition limit on their pins, so without one here a broadcast net
# reached u_part3 with a 1.25 ns edge after placement repair (v6). This is the kit's own cell limit.
set_max_transition 320 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs get 10% at both corners.
set regfiles {}
foreach name {fakeregfile_64x64 fakeregfile_128x64} {
  set views [get_lib_cells -quiet */$name]
  if {[llength $views] == 0} {
    error "edremit_pb.sdc: no Liberty view of $name is loaded"
  }
  lappend regfiles {*}$views
}
set_timing_derate -early 0.90 -cell_delay $regfiles
set_timing_derate -late 1.10 -cell_delay $regfiles

# Port budgets, against the mean clock arrival at the registers of each domain
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Write interface, from the adjacent ingress pipe (west edge)
set_input_delay {*}$core_outside -max 300 $write_inputs
set_input_delay {*}$core_outside -min 0 $write_inputs
set_output_delay {*}$core_outside -max 300 $write_outputs
set_output_delay {*}$core_outside -min 0 $write_outputs

# Dequeue and read interfaces, from the traffic manager (east edge)
set_input_delay {*}$core_outside -max 375 $read_inputs
set_input_delay {*}$core_outside -min 0 $read_inputs
set_output_delay {*}$core_outside -max 375 $read_outputs
set_output_delay {*}$core_outside -min 0 $read_outputs

# Descriptor bus, in on the west edge and out on the east edge
set_input_delay {*}$core_outside -max 420 $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max 420 $desc_outputs
set_output_delay {*}$core_outside -min 0 $desc_outputs

# APB (south edge)
set_input_delay {*}$apb_outside -max 5000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 5000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan ports (south edge) take a fifth of the core clock period outside, in every mode. The last of the
# top's own chains holds the pclk flops, so its ports are timed against pclk.
set scan_budget [expr {$clk_period / 5}]
set apb_chain [expr {[llength [top_ports scan_in*]] - 1}]
set core_scan_inputs [top_ports {scan_en test_mode}]
set core_scan_outputs {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan_inputs {*}[top_ports "scan_in\\\[$chain\\\]"]
  lappend core_scan_outputs {*}[top_ports "scan_out\\\[$chain\\\]"]
}
set apb_scan_input [top_ports "scan_in\\\[$apb_chain\\\]"]
set apb_scan_output [top_ports "scan_out\\\[$apb_chain\\\]"]
set_input_delay {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget $apb_scan_input
set_input_delay {*}$apb_outside -min 0 $apb_scan_input
set_output_delay {*}$apb_outside -max $scan_budget $apb_scan_output
set_output_delay {*}$apb_outside -min 0 $apb_scan_output

# In the flow, scan_en and test_mode are free so that repair sees the shift paths. They change only between
# shifts, at the tester's 10 ns period, so their own paths get twelve core cycles there.
if {$mode eq "flow"} {
  set_multicycle_path 12 -setup -from [top_ports {scan_en test_mode}]
  set_multicycle_path 11 -hold -from [top_ports {scan_en test_mode}]
}

# Resets
# rst_n and presetn assert asynchronously and reach only the first two flops of their reset synchronizer,
# which retime the release. Each has a zero delay against its own clock, and its paths are bounded to one
# core clock period, without hold.
set_input_delay {*}$core_outside 0 [top_ports rst_n]
set_input_delay {*}$apb_outside 0 [top_ports presetn]
set_max_delay 833 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Crossings between clk and pclk
# The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is a bundle that a
# synchronized handshake qualifies, so each path is bounded to one core clock period, without hold.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# In the flow, scan_en and test_mode also reach the pclk flops, which makes them crossings. They change only
# between shifts, which run both clocks at 10 ns, so those paths get one shift period (sign-off modes hold
# both ports constant and see no such path).
if {$mode eq "flow"} {
  set_max_delay 10000 -ignore_clock_latency -from [top_ports {scan_en test_mode}] -to [get_clocks pclk]
}
