# CORE GRID
# Partition grid, sized for its 0.6% share of the static drop (4.2 mV at TT).
# Rails on M1 and M2 are fed by M3 straps every 5.4 um, and those by M6 straps
# every 5.4 um, which are the partition's supply pins. With M3 straps every
# 10.8 um a placed partition read 3.7 mV on VSS at the 99th percentile of its
# cells, so the pitch was halved, which read 1.3 mV.

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.162 -pitch $::env(M3_STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch $::env(STRAP_PITCH) -offset $::env(STRAP_OFFSET)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M6}

# SRAM GRID
# The macros' supply pins are M4 bars across their width. M5 straps join them
# to the M6 straps that pass over the macros.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MASTER) -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -pitch 2.0 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
