source flow/setup.tcl
read_db $::env(INPUT)
read_sdc $::env(FUNC_SDC)
source flow/settings.tcl

# scan_en stays free in the flow so that chain paths are timed too
unset_case_analysis [get_ports scan_en]

global_placement -density $::env(PLACE_DENSITY) -skip_io -timing_driven -routability_driven

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(OUTPUT)
