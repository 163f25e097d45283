# Erasure-coding receive unit, release 1.3: ID and IDCODE corrected in metal only on the spare-cell base; the grade's limits, and no change below the metal
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the planned 18,000 of the top's own logic

[limits]
ir_drop_pct = 1.88             # share of 2.4% at the workload (3% at 1.25 times it), split as release 1.1 measured the levels

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CORE CLOCK
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# FABRIC CLOCK
[[timing.clock]]
name = ["fabric_clk"]
modes = ["func", "mbist"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.06]

[[timing.clock]]
name = ["fabric_clk"]
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# TEST CLOCK
[[timing.clock]]
name = ["jtag_tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.6]

# INGRESS, NORTH EDGE
[[timing.port]]
name = ["ing*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# EGRESS, SOUTH EDGE
[[timing.port]]
name = ["egr_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# AHB-LITE, EAST END
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# CLOCK PORTS
[[timing.port]]
name = ["core_clk", "fabric_clk", "jtag_tck"]
driver = "BUFx4_ASAP7_75t_R"

# JTAG, EAST END
[[timing.port]]
name = ["jtag_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# SCAN PINS, AND EVERY PORT IN SCAN MODES
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT
[[goal]]
figure = "bench_ingress_bytes_per_cycle"
min = 64.0

# OUTLINE
# The strip is 614 x 128 um: six partitions at their fixed outline, 8 um channels, spine and east column
[[goal]]
figure = "die_area_um2"
max = 78592.0

# METAL-ONLY CHANGE
# The same cells in the same places, fill included, and the same pins and outline as the base
[frozen]
keep = ["base_layers", "pins", "outline"]
