source flow/setup.tcl
read_db $::env(INPUT)
read_sdc $::env(FUNC_SDC)
source flow/settings.tcl
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# a buffer at every port, then slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# timing is repaired once the clock tree is built

global_connect
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(OUTPUT)
