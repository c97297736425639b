# Partition sign-off, from the ORFS run in build/pb_partition
include = "signoff/pb_partition.limits.toml"
design = "designs/pb_partition.json"

# -D part=FOLDER judges another flow variant
[vars]
part = "build/pb_partition/results/asap7/pb_partition/base"

[files]
synth = "$part/1_2_yosys.v"
odb = "$part/6_final.odb"
gds = "$part/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro/fakeram_256x64.sv"]

# Register files of the top, which the bench builds around this partition
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro/fakeregfile_128x64.sv"]

# test_mode is a port of the partition so that its interface is the same in every test mode, but no
# logic inside the partition depends on it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is kept on the partition's interface for the top's test modes; no partition logic uses it"

# Both modes read the one SDC, which takes the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/pb_partition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pb_partition.sdc"]

# Port budgets after the revision from flat run v12 (runs/budget-revision-1.csv, doc/budget_revision.rst), the
# same as the budgets table in constraints/pb_partition.sdc: [minimum, maximum] outside the partition. Before the
# revision every port had [0, 550 ps] outside at the south edge and [0, 450 ps] on each side of the descriptor
# stage. A port that the top drives slower than its budget kept its maximum.
[[timing.port]]
name = "rst_n"
input_ns = [0.11, 0.55]
output_ns = [0.11, 0.55]

[[timing.port]]
name = "scan_in*"
input_ns = [0.01, 0.40]
output_ns = [0.01, 0.40]

[[timing.port]]
name = "scan_out*"
input_ns = [0.02, 0.32]
output_ns = [0.02, 0.32]

[[timing.port]]
name = "wr_valid"
input_ns = [0.04, 0.47]
output_ns = [0.04, 0.47]

[[timing.port]]
name = "wr_addr*"
input_ns = [0.06, 0.55]
output_ns = [0.06, 0.55]

[[timing.port]]
name = "rd_valid"
input_ns = [0.05, 0.51]
output_ns = [0.05, 0.51]

[[timing.port]]
name = "rd_addr*"
input_ns = [0.04, 0.55]
output_ns = [0.04, 0.55]

[[timing.port]]
name = "rd_fail_mask*"
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]

[[timing.port]]
name = "rsp_error"
input_ns = [0.01, 0.55]
output_ns = [0.01, 0.55]

[[timing.port]]
name = "rsp_unchecked"
input_ns = [0.02, 0.55]
output_ns = [0.02, 0.55]

[[timing.port]]
name = "desc_in_valid"
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.24]

[[timing.port]]
name = "desc_in_data*"
input_ns = [0.0, 0.27]
output_ns = [0.0, 0.27]

[[timing.port]]
name = "desc_out_valid"
input_ns = [0.0, 0.29]
output_ns = [0.0, 0.29]

[[timing.port]]
name = "desc_out_data*"
input_ns = [0.0, 0.24]
output_ns = [0.0, 0.24]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

# Scan flops are swapped in after floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout after global placement"

# The partition's own bench, from its ports alone: the descriptor stage's one-cycle delay and the read
# responses, which the top's bench sees only through four copies
[[extra_bench]]
top = "pb_partition_tb"
files = ["tb/pb_partition_tb.sv"]
plusargs = ["+seed=1"]
