# The bump file is generated from the floorplan by flow/edremit_pb/bumps.tcl (make edremit_pb-bumps).
include = ["signoff/edremit_pb.limits.toml", "signoff/edremit_pb.bumps.toml"]
design = "design.json"

# The partition's views come from its own flow; -D part=FOLDER points at others, and -D stage=3_place
# judges an earlier database of the top.
[vars]
top = "build/edremit_pb/results/asap7/edremit_pb/base"
stage = "6_final"
part = "build/pb_partition/results/asap7/pb_partition/base"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/$stage.odb"
gds = "$top/6_final.gds"

# Register files of the top and the banks inside the partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

# Hardened partition, four copies
[[macro]]
name = "pb_partition"
lef = "$part/pb_partition.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/pb_partition_slow.lib", typical = "$part/pb_partition_typ.lib", fast = "$part/pb_partition_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["constraints/edremit_pb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/edremit_pb.sdc"]

# Scan ports: a fifth of the core clock period outside, in both modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.166]
output_ns = [0.0, 0.166]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# In shift the functional ports keep their functional budgets
[[timing.port]]
name = ["wr_*"]
modes = ["shift"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = ["dq_*", "rd_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Resets: each raw reset reaches only the two asynchronous stages of its synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous assertion at the pins, release retimed by pb_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "in shift the reset synchronizer's plain retiming flops are in the scan chains, so the reset is held inactive by the tester"

# Settings handshake, each level through pb_sync: the request into clk, the acknowledge and the core's
# settings-valid flag back into pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.send_req*", "u_apb_regs.settle*", "u_apb_regs.cfg_valid*"]
reason = "four-phase settings handshake and the settings-valid flag, levels held until acknowledged"

# Counter snapshot handshake, repeated without end, each level through pb_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.snap_req*", "u_apb_regs.snap_ack*"]
reason = "four-phase snapshot handshake, levels held until acknowledged"

# Bundles held stable while their handshake runs
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.bundle*", "u_apb_regs.inject_en_reg*"]
reason = "settings bundle, taken into the core on the synchronized request while the register file holds it"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.snap_count*", "u_apb_regs.core_bundle*"]
reason = "counter snapshot and the core's settings, taken into pclk on the synchronized acknowledge while the core holds them"

# Scan chains and the scan enable come in after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops after floorplan and stitches chains 24 to 39 after global placement"
