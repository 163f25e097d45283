include = "signoff/ecr_top_metal.limits.toml"
design = "designs/ecr_top_metal.json"
patience = 4

[files]
synth = "build/flow/ecr_top_metal/1_synth.v"
def = "build/flow/ecr_top_metal/8_final.def"
gds = "build/flow/ecr_top_metal/8_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/ecr_top_fast.func.sdc", "flow/sdc/ecr_top_fast.views.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ecr_top_fast.shift.sdc", "flow/sdc/ecr_top_fast.views.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/ecr_top_fast.capture.sdc", "flow/sdc/ecr_top_fast.views.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/ecr_top_fast.mbist.sdc", "flow/sdc/ecr_top_fast.views.sdc"]

# METAL-ONLY CHANGE
# ID and IDCODE are corrected from the base's spare cells. The cones and the
# spares lie in the east column, where the touched nets run on M1 to M6, so
# the change is routed on those and every mask above them is held.
[frozen]
start = "build/flow/ecr_top_spare/8_final.def"
layers = ["V6", "M7", "V7", "M8", "V8", "M9", "V9"]
reason = "release 1.3 rewires six spare cells into the ID and IDCODE cones of the spare-cell base, and routes only the nets that this touches"

# The 16 touched nets are the 7 base nets that gain or lose a pin, the low
# ties of the three clusters whose spares are taken, and the 6 spares'
# outputs (eco/metal/cones.txt, reports/metal_change.rpt).
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 16
max = 16

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/model/fakeregfile_128x64.sv"]
lib = { typical = "build/views/fakeregfile_128x64_3mw.lib" }

[[macro]]
name = "ecr_partition"
lef = "build/flow/ecr_partition_spare/views/ecr_partition.lef"
gds = "build/flow/ecr_partition_spare/8_final.gds"
lib = { slow = "build/flow/ecr_partition_spare/views/ecr_partition_SS.lib", typical = "build/flow/ecr_partition_spare/views/ecr_partition_TT.lib", fast = "build/flow/ecr_partition_spare/views/ecr_partition_FF.lib" }
report = "build/signoff/ecr_partition_spare/report.json"

# STRUCTURE
[[allow]]
what = "latch"
names = ["*u_lockup*"]
reason = "negative-level lockup latches on every scan hop between partitions and around the spine segment"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite NONSEQ and SEQ transfers are served alike, so only htrans[1] (a transfer is requested) is read"

[[allow]]
what = "constant_output"
names = ["egr_tkeep[0]", "egr_tkeep[1]", "egr_tkeep[2]", "egr_tkeep[3]", "egr_tkeep[4]", "egr_tkeep[5]", "egr_tkeep[6]", "egr_tkeep[7]", "egr_tkeep[8]", "egr_tkeep[9]", "egr_tkeep[10]", "egr_tkeep[11]", "egr_tkeep[12]", "egr_tkeep[13]", "egr_tkeep[14]", "egr_tkeep[15]"]
reason = "parity 0 is present in every code (m is at least 1), so the low half of every egress beat is always kept"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the spine's scan segments and top-only chains are stitched by location after placement; each spine segment reaches the latch after it through a select that scan enable steers"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["u_ahb_bridge.held_wdata"]
to = ["scan_out"]
reason = "chain 11 ends on the held AHB write data, fabric-clock flops behind a lockup latch, and scan_out is read by the tester only in shift mode, where both clocks are one tester clock"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func", "mbist"]
reason = "scan inputs are read only while scan_en is high, which functional and MBIST modes hold low"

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
from = ["u_test_access.u_tap.start_request", "u_test_access.u_tap.status_hold"]
reason = "MBIST start request and status hold levels from the TAP"

[[crossing]]
scheme = "other"
from = ["u_test_access.u_mbist_ctrl.status_view"]
to = ["u_test_access.u_tap.data_shift"]
reason = "the core stops updating the MBIST status while it sees the TAP's hold, and the TAP captures it at least one TCK period after raising the hold"

[power]
mode = "func"
workload = "test=workload"
# Bump feed points, as flow/scripts/top_bumps.tcl writes them in the power grid stage.
sources.VDD = [["M9", 3.600, 13.990], ["M9", 8.800, 13.990], ["M9", 14.000, 13.990], ["M9", 102.400, 13.990], ["M9", 107.600, 13.990], ["M9", 112.800, 13.990], ["M9", 201.200, 13.990], ["M9", 206.400, 13.990], ["M9", 211.600, 13.990], ["M9", 300.000, 13.990], ["M9", 305.200, 13.990], ["M9", 310.400, 13.990], ["M9", 404.000, 13.990], ["M9", 409.200, 13.990], ["M9", 414.400, 13.990], ["M9", 502.800, 13.990], ["M9", 508.000, 13.990], ["M9", 513.200, 13.990], ["M9", 601.600, 13.990], ["M9", 606.800, 13.990], ["M9", 612.000, 13.990], ["M9", 50.400, 63.990], ["M9", 55.600, 63.990], ["M9", 60.800, 63.990], ["M9", 149.200, 63.990], ["M9", 154.400, 63.990], ["M9", 159.600, 63.990], ["M9", 164.800, 63.990], ["M9", 253.200, 63.990], ["M9", 258.400, 63.990], ["M9", 263.600, 63.990], ["M9", 352.000, 63.990], ["M9", 357.200, 63.990], ["M9", 362.400, 63.990], ["M9", 450.800, 63.990], ["M9", 456.000, 63.990], ["M9", 461.200, 63.990], ["M9", 549.600, 63.990], ["M9", 554.800, 63.990], ["M9", 560.000, 63.990], ["M9", 3.600, 113.990], ["M9", 8.800, 113.990], ["M9", 14.000, 113.990], ["M9", 102.400, 113.990], ["M9", 107.600, 113.990], ["M9", 112.800, 113.990], ["M9", 201.200, 113.990], ["M9", 206.400, 113.990], ["M9", 211.600, 113.990], ["M9", 300.000, 113.990], ["M9", 305.200, 113.990], ["M9", 310.400, 113.990], ["M9", 404.000, 113.990], ["M9", 409.200, 113.990], ["M9", 414.400, 113.990], ["M9", 502.800, 113.990], ["M9", 508.000, 113.990], ["M9", 513.200, 113.990], ["M9", 601.600, 113.990], ["M9", 606.800, 113.990], ["M9", 612.000, 113.990]]
sources.VSS = [["M9", 53.000, 13.990], ["M9", 58.200, 13.990], ["M9", 63.400, 13.990], ["M9", 151.800, 13.990], ["M9", 157.000, 13.990], ["M9", 162.200, 13.990], ["M9", 250.600, 13.990], ["M9", 255.800, 13.990], ["M9", 261.000, 13.990], ["M9", 349.400, 13.990], ["M9", 354.600, 13.990], ["M9", 359.800, 13.990], ["M9", 453.400, 13.990], ["M9", 458.600, 13.990], ["M9", 463.800, 13.990], ["M9", 552.200, 13.990], ["M9", 557.400, 13.990], ["M9", 562.600, 13.990], ["M9", 1.000, 63.990], ["M9", 6.200, 63.990], ["M9", 11.400, 63.990], ["M9", 99.800, 63.990], ["M9", 105.000, 63.990], ["M9", 110.200, 63.990], ["M9", 203.800, 63.990], ["M9", 209.000, 63.990], ["M9", 214.200, 63.990], ["M9", 302.600, 63.990], ["M9", 307.800, 63.990], ["M9", 313.000, 63.990], ["M9", 401.400, 63.990], ["M9", 406.600, 63.990], ["M9", 411.800, 63.990], ["M9", 500.200, 63.990], ["M9", 505.400, 63.990], ["M9", 510.600, 63.990], ["M9", 599.000, 63.990], ["M9", 604.200, 63.990], ["M9", 609.400, 63.990], ["M9", 53.000, 113.990], ["M9", 58.200, 113.990], ["M9", 63.400, 113.990], ["M9", 151.800, 113.990], ["M9", 157.000, 113.990], ["M9", 162.200, 113.990], ["M9", 250.600, 113.990], ["M9", 255.800, 113.990], ["M9", 261.000, 113.990], ["M9", 349.400, 113.990], ["M9", 354.600, 113.990], ["M9", 359.800, 113.990], ["M9", 453.400, 113.990], ["M9", 458.600, 113.990], ["M9", 463.800, 113.990], ["M9", 552.200, 113.990], ["M9", 557.400, 113.990], ["M9", 562.600, 113.990]]
