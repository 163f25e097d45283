# FUNCTIONAL CHANGE
# The design takes on a new netlist: registers, blocks and ports get its
# signals, cells that still serve stay, and new cells are put near their
# neighbours without being legalized.
proc take_netlist {netlist} {
  update_netlist $netlist
}


# REPAIR PRICES
# Percent of area that the repairs give for 1 % of the clock period. The tool
# prices a miss by its size when a repair starts: a far one low, and it stops
# there.
proc price_period {percent} {
  set_opt_config -area_per_period $percent
}
