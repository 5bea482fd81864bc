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

# setup with ideal clocks, the passes on each endpoint capped
# repair_design places repeaters by the resistance of the net's first
# driver, so behind a flop or a small gate it strings up to 23 buffers in
# series, and this repair takes the strings on failing paths apart. Trees
# sized by gain on every net closed timing as well, but took the placed
# utilization from 50 to 56%.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 \
  -max_passes $::env(PLACE_SETUP_PASSES) -skip_last_gasp

global_connect
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(OUTPUT)
