# Partition as a black box: its instances keep only their ports

# The front end copies the partition's generate loop variable (bank) onto each black-box instance as a
# parameter, which the timer's netlist reader cannot take.
setparam -unset bank t:pb_partition
