`verilator_config

// package sizes that these units do not use
lint_off -rule UNUSEDPARAM -file "*rtl/pkg/pb_pkg.sv"

// table rows are 64 bits wide, the entries use the low bits only
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pb_queue_mgr.sv" -match "*head_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pb_queue_mgr.sv" -match "*tail_rdata*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/pb_queue_mgr.sv" -match "*link_rdata*"
