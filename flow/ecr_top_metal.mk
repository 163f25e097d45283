# Release 1.3: the spare-cell base with ID and IDCODE corrected in metal only.
include flow/ecr_top_spare.mk

# METAL-ONLY CHANGE
# The cones and spares lie in the east column, where the touched nets of the
# base run on M1 to M4. The change is routed there, and M5 to M9 with their
# vias (V4 and up) stay as the base has them.
METAL_CONES := eco/metal/cones.txt
export METAL_ROUTE_LAYERS := M1,V1,M2,V2,M3,V3,M4
export METAL_BOTTOM_LAYER := M2
export METAL_TOP_LAYER := M4
