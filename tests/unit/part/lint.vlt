`verilator_config

// scan ports are wired by the flow, and test_mode has no use inside the partition
lint_off -rule UNUSEDSIGNAL -file "*rtl/part/pb_partition.sv" -match "*'test_mode'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/part/pb_partition.sv" -match "*'scan_in'*"

// only the two-pass decoder has flops that reset
lint_off -rule UNUSEDSIGNAL -file "*rtl/part/pb_erasure_decoder.sv" -match "*'rst_n'*"

// the package holds the sizes of every unit
lint_off -rule UNUSEDPARAM -file "*pb_pkg.sv"
