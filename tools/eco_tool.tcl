# FUNCTIONAL CHANGE
# The design takes on a new netlist: registers, blocks and ports get its
# signals, cells that still serve stay, and new cells are put near their
# neighbours without being legalized.
proc take_netlist {netlist} {
  update_netlist $netlist
}

