set_units -time ps -capacitance fF

# PARTITION VIEWS
# Timed against the flat netlists of the 1.2 GHz grade, the partitions' timing
# views read hold up to 13.9 ps (FF) and 29.4 ps (SS) better on the drain
# outputs into the egress buffer, whose clock-to-output arcs needed an early
# derate of 0.871 and 0.864 to agree, and up to 5.3 ps and 13.0 ps better at
# the drain inputs. Wherever the views are timed, their arcs take an early
# derate of 0.85, and the checks at their pins 15 ps more hold uncertainty.
# The layout's repairs do not read this file: with it, every hold path across
# the partitions' pins still keeps more than the repairs' 10 ps margin.
set partition_views [get_lib_cells */ecr_partition]
set_timing_derate -early -cell_delay 0.85 $partition_views
set_clock_uncertainty -hold 23 [get_pins u_part*/core_clk]
