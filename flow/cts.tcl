source flow/setup.tcl
read_db $::env(INPUT)
read_sdc $::env(FUNC_SDC)
source flow/settings.tcl
unset_case_analysis [get_ports scan_en]

# each SRAM hangs alone behind its own clock gate; the gate's clock pin is
# an ordinary sink of the register tree, so the macro is left out of the
# tree builder's macro balancing and sees its input registers' latency plus
# one gate
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# SLVT buffers, wires estimated on M5
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40

foreach entry $macro_clocks {
  lassign $entry iterm net
  $iterm connect $net
}

# port budgets count from the registers' mean clock arrival from here on
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1

repair_clock_nets
if {$::env(SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
}
# the hold delay cells are freed here: with plain buffers alone hold repair
# ran out of its buffer budget (RSZ-0060)
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
report_design_area
write_db $::env(OUTPUT)
