# Release 1.3: the spare-cell base with ID and IDCODE corrected in metal only.
include flow/ecr_top_spare.mk

# METAL-ONLY CHANGE
# The cones and spares lie in the east column. The touched nets of the base
# run on M1 to M6 there (the ID read's decode climbs to M6 on its way to a
# repair buffer south of it), and each is routed again in full, so M1 to M6
# and V1 to V5 change. M7 to M9 and V6 to V9 stay as the base has them.
METAL_CONES := eco/metal/cones.txt
export METAL_ROUTE_LAYERS := M1,V1,M2,V2,M3,V3,M4,V4,M5,V5,M6
export METAL_BOTTOM_LAYER := M2
export METAL_TOP_LAYER := M6
