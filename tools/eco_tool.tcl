# FUNCTIONAL CHANGE
# The design takes on a new netlist: registers, blocks and ports get its
# signals, cells that still serve stay, and new cells are put near their
# neighbours without being legalized.
proc take_netlist {netlist} {
  update_netlist $netlist
}

# Repair on extracted wires that may swap the threshold or size of a held cell
# within its footprint, and moves none.
proc routed_change_repair {setup_margin hold_margin extraction_rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] -repair_args {-match_cell_footprint -skip_cell_moves}
}
