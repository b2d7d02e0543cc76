source flow/open.tcl
open_stage 2_floorplan

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source flow/pdn_$::env(DESIGN).tcl

# CHECKS
# Cells are not placed yet, so the grid is checked alone here and with the
# cells after detailed placement.
check_supply_pins
file mkdir $::env(OUT_DIR)/reports
check_power_grid -net VDD -floorplanning -error_file $::env(OUT_DIR)/reports/pdn_vdd.rpt
check_power_grid -net VSS -floorplanning -error_file $::env(OUT_DIR)/reports/pdn_vss.rpt

save_stage 3_pdn
