include = "signoff/ecr_top.limits.toml"
design = "designs/ecr_top.json"
patience = 4

[files]
synth = "build/flow/ecr_top/1_synth.v"
def = "build/flow/ecr_top/8_final.def"
gds = "build/flow/ecr_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ecr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ecr_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/ecr_top.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/ecr_top.mbist.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/model/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64_3mw.lib" }

[[macro]]
name = "ecr_partition"
lef = "build/flow/ecr_partition/views/ecr_partition.lef"
gds = "build/flow/ecr_partition/8_final.gds"
lib = { slow = "build/flow/ecr_partition/views/ecr_partition_SS.lib", typical = "build/flow/ecr_partition/views/ecr_partition_TT.lib", fast = "build/flow/ecr_partition/views/ecr_partition_FF.lib" }
report = "build/signoff/ecr_partition/report.json"

# STRUCTURE
[[allow]]
what = "latch"
names = ["*u_lockup*"]
reason = "negative-level lockup latches on every scan hop between partitions and around the spine segment"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike, so only htrans[1] (a transfer is requested) is read"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan segments and top-only chains are stitched by location after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func", "mbist"]
reason = "reset ports assert at any time and pass a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift", "capture"]
reason = "in scan modes test_mode passes the reset ports straight to the logic, under the tester's control"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "IEEE 1149.1 resets the TAP's flops asynchronously from the port; they are the only flops off scan"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.acknowledge", "u_ahb_bridge.core_running"]
reason = "four-phase request and acknowledge levels of the register bridge, and the core's run state seen by the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.held_write", "u_ahb_bridge.held_addr", "u_ahb_bridge.held_wdata", "u_ahb_bridge.held_error", "u_ahb_bridge.held_rdata"]
reason = "request and response words are held from before the level that announces them until it is acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_access.start_request", "u_test_access.status_hold"]
reason = "MBIST start request and status hold levels from the TAP"

[[crossing]]
scheme = "other"
from = ["u_test_access.status_view"]
reason = "the core stops updating the MBIST status while it sees the TAP's hold, and the TAP captures it at least one TCK period after raising the hold"

[power]
mode = "func"
workload = "test=workload"
