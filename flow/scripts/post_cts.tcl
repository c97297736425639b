# After the tree: port budgets against the built tree, then setup and hold repair

# The budgets count from the mean clock arrival at the registers, which is known only now. The flow's
# SDC_FILE is unset at this stage, so the SDC comes by a variable of its own.
set ::clock_tree_built 1
uplevel #0 [list source $::env(PART_SDC_FILE)]
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
