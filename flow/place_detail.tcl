source flow/setup.tcl
read_db $::env(INPUT)
read_sdc $::env(FUNC_SDC)
source flow/settings.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

# every supply pin on its net, and the grid in one piece
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

# nothing unconstrained in functional mode: inputs and outputs without
# delays, registers without a clock, endpoints without a check
set findings [sta::check_timing_cmd 1 1 0 1 1 0 0]
if {[llength $findings]} {
  error "unconstrained: [string range $findings 0 400]"
}

estimate_parasitics -placement
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
write_db $::env(OUTPUT)
