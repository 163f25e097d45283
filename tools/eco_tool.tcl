# FUNCTIONAL CHANGE
# The routed design takes on a new netlist: what still serves stays, new cells
# are placed, hung on the clock tree and routed globally. Repair is left to the
# caller, which holds the released cells.
proc take_netlist {netlist sdc extraction_rules} {
  update_layout -sdc $sdc -skip_repair -extract_args [list -ext_model_file $extraction_rules] $netlist
}
