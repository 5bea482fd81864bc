source flow/setup.tcl
read_db $::env(INPUT)
source flow/settings.tcl

# every row filled ahead of routing, decaps included, so that no filler
# lands against a finished wire
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter 64 -verbose 1

check_antennas -report_file $::env(REPORTS)/antenna.rpt

write_db $::env(OUTPUT)
