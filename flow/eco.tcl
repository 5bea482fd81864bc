source flow/setup.tcl
source flow/eco_procs.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# with ECO_ROUTE at 0 the routed database passes unchanged, fillers and
# all, and the route's markers stand as this stage's (see the Makefile)
if {!$::env(ECO_ROUTE)} {
  file copy -force $::env(REPORTS)/route_drc.rpt $::env(REPORTS)/eco_drc.rpt
  set f [open $::env(REPORTS)/eco_drc.rpt r]
  puts "eco: no repair and no route (ECO_ROUTE 0), [regexp -all -line {^\s*violation type:} [read $f]] markers of the route kept"
  close $f
  check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt
  write_db $::env(OUTPUT)
  exit
}
check_router_memory

# fillers out, and the global router follows every change from here on
remove_fillers
global_route -start_incremental

# extracted parasitics, read for each corner; the extraction runs in a
# session of its own, since it rewrites the wires of the database that it
# extracts (see flow/extract.tcl)
set spef [file rootname $::env(OUTPUT)].spef
set current_spef [file rootname $::env(OUTPUT)]_current.spef
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr

# placement before the repair, to find what it adds, resizes or moves, and
# the pins of each net as extracted: a net whose pins the repairs change
# has no valid extracted parasitics after that, and is left out of the
# SPEF that the timer reads (write_current_spef), so that it is timed on
# placement estimates rather than on its old wires (OpenSTA reads such a
# net with STA-1651 and keeps the old wire's load on its driver)
set before {}
set masters {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set extracted_pins [all_net_pins]

# setup in functional mode first, then hold in shift and functional mode,
# each timed against its own constraints with scan_en free as in the
# earlier stages. Every net gets a placement estimate first and the
# extracted SPEF then replaces it on the nets that it holds, since without
# the estimate a changed net is timed with no wire (EST-0027) and
# buffering moves fail (RSZ-0075).
load_mode $::env(FUNC_SDC) $spef

# a clock leaf with a pin over 75 ps at the slow corner gets a repeater
# halfway to its far loads. The sign-off limit is 60 ps at the typical
# corner, where leaf slews read about 0.8 of the slow corner's, but a slew
# that a long leaf wire sets reads nearly the same at both.
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > 75.0} {
    dict set slow_leaves [sta::sta_to_db_net [get_nets -of_objects $pin]] 1
  }
}
set repeaters 0
foreach net [dict keys $slow_leaves] {
  split_run $net BUFx8_ASAP7_75t_SL eco_clock_repeater[incr repeaters]
}

# slew and capacitance on extracted parasitics
repair_design -slew_margin 10 -cap_margin 10

# pins that repair_design leaves near the slew limit sit at the far end of
# a long run from a strong driver, so each such net gets a repeater
# halfway. A net that this stage routes again can come out slower than its
# extraction here, so every net within the margin is split.
set slow_nets [slew_margin_nets $::env(ECO_SLEW_MARGIN_PS) [file rootname $::env(OUTPUT)]_slew.rpt]
puts "eco: [dict size $slow_nets] nets with a pin within $::env(ECO_SLEW_MARGIN_PS) ps of the slew limit"
foreach net [dict keys $slow_nets] {
  split_run $net BUFx8_ASAP7_75t_SL eco_slew_repeater[incr repeaters]
}
write_current_spef $spef $current_spef $extracted_pins
load_mode $::env(FUNC_SDC) $current_spef
report_check_types -max_slew -max_capacitance

puts "setup repair against $::env(FUNC_SDC)"
report_worst_slack -max -digits 1
report_tns -digits 1
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
}
foreach sdc [list $::env(SHIFT_SDC) $::env(FUNC_SDC)] {
  write_current_spef $spef $current_spef $extracted_pins
  load_mode $sdc $current_spef
  puts "hold repair against $sdc"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
}

# only new and resized cells are legalized; the others are locked in place
set fixed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    dict set fixed $name 1
  }
}
legalize_new $fixed

# new cells on the supplies before the router reads them
global_connect

# the wires of every net on a new, resized or moved cell are taken out
# and routed again, and so are those of every net whose pins changed and
# of the signal nets named in the route stage's markers
set changed [changed_nets $before $extracted_pins]
marker_nets $::env(REPORTS)/route_drc.rpt changed
puts "eco: [dict size $changed] nets routed again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt

# a repair that changed nothing, on a route that left no marker, leaves
# the routing as it was. Otherwise one incremental pass routes the nets
# taken out above and passes around the markers follow (eco_route),
# where the router's own schedule would make three incremental passes
# over every tile.
if {[dict size $changed] > 0} {
  route_with_retries $::env(REPORTS)/eco_drc.rpt
}

# fillers as in the routing stage
source flow/fillers.tcl
place_fillers
check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt

write_db $::env(OUTPUT)
