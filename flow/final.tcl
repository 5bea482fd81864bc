source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/settings.tcl
set_propagated_clock [all_clocks]

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
write_def [file rootname $::env(OUTPUT)].def
write_verilog [file rootname $::env(OUTPUT)].v

# extracted timing at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [file rootname $::env(OUTPUT)].spef

# the extraction does not annotate the timer, which without this timed the
# block with no wire load (+112 ps against sign-off's -91 ps, run 20)
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(OUTPUT)].spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
