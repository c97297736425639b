# Setup repair on the placed netlist, ahead of legalization, then the constraint checks

# The stock flow repairs setup only after the tree. Repairing here already gives the placed database
# (what CI and the early sign-off judge) the slack that the tree then starts from.
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

source [file join [file dirname [info script]] check_constraints.tcl]
