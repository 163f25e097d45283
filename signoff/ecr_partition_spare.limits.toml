# Parity partition of the 1.2 GHz grade with spare cells, hardened six times under ecr_top_spare: the grade's limits, unchanged
kind = "block"
kit = "asap7"
cells = 50000                  # ceiling: twice the planned 25,000

[limits]
ir_drop_pct = 0.52             # share of 2.4% at the workload (3% at 1.25 times it), split as release 1.1 measured the levels

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# OUTLINE
# 67.1 x 117.7 um: synthesized cell and macro area at 53% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 7902.0
