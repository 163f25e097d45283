set_units -time ps -capacitance fF

# PARTITION VIEWS
# The partition's views are written from sign-off's extraction. Timed by one
# timer against the flat netlists of the 1.2 GHz grade (layout T10), the views
# then read hold at most 2.5 ps (FF) and 2.8 ps (SS) better than flat timing at
# any partition pin: 1.4 ps and 2.5 ps on outputs, 2.5 ps and 2.8 ps on inputs.
# Written from the layout tool's extraction, with 8.6% more wire capacitance,
# they had read up to 5.9 ps and 13.8 ps better. Wherever the views are timed,
# their arcs take an early derate of 0.92 in place of the constraints' 0.95
# (5 ps less on a 170 ps clock-to-output arc at FF), and the checks at their
# pins, with every other check that core_clk captures, 3 ps more hold
# uncertainty. The layout's repairs do not read this file.
set partition_views [get_lib_cells */ecr_partition]
set_timing_derate -early -cell_delay 0.92 $partition_views

# The checks at the partitions' pins take the mode's setup uncertainty of
# core_clk, from the settings of the mode's file read before this one, and the
# clock's 8 ps of hold uncertainty with 3 ps more. Both are given from every
# clock to core_clk, which the timer takes ahead of a clock's or a pin's own
# value. A value on the clock pins would serve the timer as well, but sign-off's
# constraint check holds a pin's uncertainty to the limits of every clock of the
# mode, fabric_clk's 60 ps and jtag_tck's 600 ps of setup too. The 3 ps thus
# also fall on the top's own hold checks that core_clk captures.
set_clock_uncertainty -setup [expr {$scan_mode ? 300 : $core_func_uncertainty}] -from [all_clocks] -to [get_clocks core_clk]
set_clock_uncertainty -hold 11 -from [all_clocks] -to [get_clocks core_clk]
