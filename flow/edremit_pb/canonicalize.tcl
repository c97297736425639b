# Front-end fixes ahead of synthesis

# The front end copies the partition's generate loop variable (bank) onto each partition instance as a
# parameter, which the timer's netlist reader cannot take.
setparam -unset bank t:pb_partition

# The links of the response merge chain stay modules, so that synthesis does not fold the chain into one
# wide OR that pulls all four response buses to one place. The front end names each copy after its
# instance, hence the pattern.
select -assert-min 3 pb_response_merge*
setattr -mod -set keep_hierarchy 1 pb_response_merge*

# The late selects, the free lists and the steering stay modules too. Flat, synthesis folded the late read
# partition select into the free lists' arithmetic, ten cells deep, and with the two units kept it still
# took five cells in each, where the RTL has one mux between outcomes prepared from registers.
select -assert-min 1 pb_late_select*
select -assert-min 1 pb_free_list*
select -assert-min 1 pb_write_steer*
setattr -mod -set keep_hierarchy 1 pb_late_select* pb_free_list* pb_write_steer*
