set load_db $::env(RESULTS_DIR)/3_scan.odb
source $::env(SCRIPTS_DIR)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
source $::env(PDN_TCL)
pdngen
if {$::env(PDN_POST_TCL) ne ""} {
  source $::env(PDN_POST_TCL)
}
check_power_grid -net VDD
check_power_grid -net VSS
if {$::env(PDN_SOURCES_TCL) ne ""} {
  source $::env(PDN_SOURCES_TCL)
}

write_db $results/4_pdn.odb
