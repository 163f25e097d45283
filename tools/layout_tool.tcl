# LAYOUT TOOL SETTINGS
# The router's repairs also cure nets that switching neighbours could upset,
# which no limit of the specification asks for. At the top those cures put
# 31,803 buffers on 25,122 nets at global route and overflowed the corridor
# under the east partitions, so a level can turn them off.
if {$::env(CROSSTALK_REPAIR) == 0} {
  set_signoff_parts -noise_cures 0
}
