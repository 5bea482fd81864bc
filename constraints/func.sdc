# times in ps and loads in fF, as in the kit's Liberty

# core clock
create_clock -name core_clk -period 1024 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# line clocks
create_clock -name rx_a_clk -period 1280 [get_ports rx_a_clk]
create_clock -name rx_b_clk -period 1280 [get_ports rx_b_clk]
set_clock_uncertainty -setup 40 [get_clocks {rx_a_clk rx_b_clk}]
set_clock_uncertainty -hold 10 [get_clocks {rx_a_clk rx_b_clk}]

# ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# scan shift is off in functional mode, so the scan flops take D and
# every clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

source /opt/signoff/sdc.tcl

# MAC port A
set inputs [get_ports {rx_a_tdata[*] rx_a_tkeep[*] rx_a_tlast rx_a_tuser rx_a_tvalid}]
set_input_delay {*}[at_mean_arrival rx_a_clk] -max 512 $inputs
set_input_delay {*}[at_mean_arrival rx_a_clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival rx_a_clk] -max 512 [get_ports rx_a_tready]
set_output_delay {*}[at_mean_arrival rx_a_clk] -min 0 [get_ports rx_a_tready]

# MAC port B
set inputs [get_ports {rx_b_tdata[*] rx_b_tkeep[*] rx_b_tlast rx_b_tuser rx_b_tvalid}]
set_input_delay {*}[at_mean_arrival rx_b_clk] -max 512 $inputs
set_input_delay {*}[at_mean_arrival rx_b_clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival rx_b_clk] -max 512 [get_ports rx_b_tready]
set_output_delay {*}[at_mean_arrival rx_b_clk] -min 0 [get_ports rx_b_tready]

# egress
set outputs [get_ports {egress_tdata[*] egress_tkeep[*] egress_tlast egress_tid[*] egress_tuser[*] egress_tvalid}]
set_input_delay {*}[at_mean_arrival core_clk] -max 410 [get_ports egress_tready]
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports egress_tready]
set_output_delay {*}[at_mean_arrival core_clk] -max 410 $outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $outputs

# park and replay
set inputs [get_ports {park_tready replay_req_ready replay_tdata[*] replay_tkeep[*] replay_tlast replay_tuser[*] replay_tvalid}]
set outputs [get_ports {park_tdata[*] park_tkeep[*] park_tlast park_tuser[*] park_tvalid replay_req_handle[*] replay_req_valid replay_tready}]
set_input_delay {*}[at_mean_arrival core_clk] -max 563 $inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0 $inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 563 $outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0 $outputs

# register ring
set_input_delay {*}[at_mean_arrival ring_clk] -max 5000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}[at_mean_arrival ring_clk] -max 5000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}[at_mean_arrival ring_clk] -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# scan ports
set_input_delay 0 -clock core_clk [get_ports {scan_in[*]}]
set_output_delay 0 -clock core_clk [get_ports {scan_out[*]}]

# each chain stays in the clock domain of its flops, which stitching
# chooses, and carries data only while scan_en is 1, so in functional
# mode the scan ports are bounded like asynchronous ones
set_max_delay 1024 -ignore_clock_latency -from [get_ports {scan_in[*]}]
set_max_delay 1024 -ignore_clock_latency -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# resets
set resets [get_ports {core_rst_n rx_a_rst_n rx_b_rst_n ring_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock rx_a_clk [get_ports rx_a_rst_n]
set_input_delay 0 -clock rx_b_clk [get_ports rx_b_rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]

# the resets are asynchronous and enter only two-flop synchronizers, so
# their paths are bounded to one core period instead of timed to an edge
set_max_delay 1024 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# crossings between the line clocks and the core: Gray pointers and
# synchronized flags through two-flop synchronizers, and FIFO words that
# are held while the synchronized pointer qualifies them; the bound keeps
# the pointer bits within one core period of each other
set_max_delay 1024 -ignore_clock_latency -from [get_clocks rx_a_clk] -to [get_clocks core_clk]
set_max_delay 1024 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_a_clk]
set_max_delay 1024 -ignore_clock_latency -from [get_clocks rx_b_clk] -to [get_clocks core_clk]
set_max_delay 1024 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_b_clk]
set_false_path -hold -from [get_clocks rx_a_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_a_clk]
set_false_path -hold -from [get_clocks rx_b_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_b_clk]

# crossings between the ring and the core: a four-phase level handshake
# through two-flop synchronizers, with address and data held stable while
# the request or acknowledge that qualifies them is high
set_max_delay 1024 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay 1024 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
