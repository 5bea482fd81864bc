source flow/setup.tcl
read_db $::env(INPUT)

# shift mode, with scan_en left free so that OpenSTA passes the clock
# through every gate, for hold on the chains and on the hops between domains
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source flow/settings.tcl
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min -digits 1
# the hold delay cells are freed here: with plain buffers alone hold repair
# ran out of its buffer budget (RSZ-0060)
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min -digits 1
report_tns -min -digits 1
global_connect
report_design_area
write_db $::env(OUTPUT)
