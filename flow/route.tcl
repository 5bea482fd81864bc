source flow/setup.tcl
read_db $::env(INPUT)
source flow/settings.tcl

global_connect
check_placement -verbose

# layers M2 to M7, from set_routing_layers in the setup
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $::env(REPORTS)/antenna.rpt

# fillers and decaps go in after routing, so that the router does not
# carry their 200,000 instances (with them it reached 36 GB in its first
# iteration)
source flow/fillers.tcl
place_fillers

write_db $::env(OUTPUT)
