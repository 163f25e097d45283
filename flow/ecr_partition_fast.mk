include flow/ecr_partition.mk

# POWER GRID
# At 1.2 GHz the partition draws 46.5 mW against 38.8 mW. With release 1.0's
# M3 straps every 5.4 um its drop read 0.65% on VDD (beside the lane inputs'
# buffers on the inner edge) and 0.50% on VSS, against the grade's 0.52%.
# Straps every 3.6 um read 0.35% and 0.25%. Every 2.7 um left no room to
# legalize the widest scan flops between the straps' vias.
export M3_STRAP_PITCH := 3.6

# TIMING VIEWS
# The views are written from sign-off's extraction. From the layout tool's own,
# which reads 8.6% more wire capacitance here, every arc was slower, and the
# top read hold through the drain outputs up to 13.9 ps better than flat timing.
export VIEW_EXTRACTOR := rules
