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
# iteration); a gap takes the threshold flavour of its neighbours, so each
# flavour needs its own fillers (DPL-0050)
set fillers {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $::env(OUTPUT)
