# times in ps and loads in fF, as in the kit's Liberty

# test clock, applied in phase to all four clock ports by the chip's clock
# controller
create_clock -name test_clk -period 10000 [get_ports {core_clk rx_a_clk rx_b_clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# shift: every scan flop takes SI and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# the resets are held inactive for the whole of scan shift
set_case_analysis 1 [get_ports {core_rst_n rx_a_rst_n rx_b_rst_n ring_rst_n}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# every other port, scan ports included
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_property $port name] ni {scan_en core_rst_n rx_a_rst_n rx_b_rst_n ring_rst_n}} {
    lappend inputs $port
  }
}
set_input_delay {*}[at_mean_arrival test_clk] -max 5000 $inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 5000 [all_outputs]
set_output_delay {*}[at_mean_arrival test_clk] -min 0 [all_outputs]
