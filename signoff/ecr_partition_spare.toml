include = "signoff/ecr_partition_spare.limits.toml"
design = "designs/ecr_partition_spare.json"
patience = 3

[files]
synth = "build/flow/ecr_partition_spare/1_synth.v"
def = "build/flow/ecr_partition_spare/8_final.def"
gds = "build/flow/ecr_partition_spare/8_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ecr_partition_fast.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ecr_partition_fast.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/ecr_partition_fast.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/ecr_partition_fast.mbist.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/model/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64_3mw.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after placement"

[power]
mode = "func"
workload = "test=workload"
from_ns = "full_rate_start_ns"
to_ns = "full_rate_end_ns"

# HOP BUDGETS
# The partition's ports are timed against its neighbours' registers: the sender keeps
# 45% of the period inside, the receiver 50% (derived in flow/sdc/ecr_partition.tcl).
[[timing.port]]
name = ["core_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 55.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
