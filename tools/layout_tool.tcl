# LAYOUT TOOL SETTINGS
# The router's repairs also cure nets that switching neighbours could upset,
# which no limit of the specification asks for. At the top those cures put
# 31,803 buffers on 25,122 nets at global route and overflowed the corridor
# under the east partitions, so a level can turn them off.
if {$::env(CROSSTALK_REPAIR) == 0} {
  set_signoff_parts -noise_cures 0
}

# ROUTED REPAIR
# Repair on extracted wires, with the router's own incremental routing and
# extraction after each round.
proc routed_repair {setup_margin hold_margin extraction_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules]
}

# Markers left by a repair's routing are mended in place.
proc mend_route {} {
  finish_route
}
