source flow/setup.tcl
source flow/eco_procs.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set db [ord::get_db]
set route $::env(FINISH_ROUTE)

if {$route} {
  check_router_memory
  remove_fillers
  global_route -start_incremental
}

# extraction in a session of its own (see flow/extract.tcl)
set extracted_spef [file rootname $::env(OUTPUT)].spef
set current_spef [file rootname $::env(OUTPUT)]_current.spef
set ::env(EXTRACT_SPEF) $extracted_spef
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr

set before {}
set masters {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set extracted_pins [all_net_pins]

load_mode $::env(FUNC_SDC) $extracted_spef
puts "eco_finish: on the extraction"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# slew: with FINISH_ROUTE at 1, every net with a pin within the margin of
# its limit gets a repeater halfway to its far loads. The next load sets
# the limit back.
set slow_nets [slew_margin_nets $::env(FINISH_SLEW_MARGIN_PS) [file rootname $::env(OUTPUT)]_slew.rpt]
puts "eco_finish: [dict size $slow_nets] nets with a pin within the slew margin"
set repeaters 0
if {$route} {
  foreach net [dict keys $slow_nets] {
    split_run $net BUFx8_ASAP7_75t_SL finish_slew_repeater[incr repeaters]
  }
}
puts "eco_finish: $repeaters repeaters for slew"

# the SLVT twin of a data cell, or nothing for a register, a clock cell,
# a tie, a cell already in SLVT or one with no twin
proc twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DH|DL|ICG|TIE)} $base]} {
    return ""
  }
  set other [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$other eq "NULL"} {
    return ""
  }
  return [$other getName]
}

# setup: the cells of every path under the margin go to SLVT, round by
# round, until no path under it has a cell left to swap. The flavours of a
# cell differ only in their implant layers, so a swap keeps its wires and
# the paths stay timed on their extraction.
write_current_spef $extracted_spef $current_spef $extracted_pins
load_mode $::env(FUNC_SDC) $current_spef
puts "eco_finish: with the repeaters"
report_worst_slack -max -digits 1
report_tns -digits 1
set swapped {}
for {set round 1} {$round <= 20} {incr round} {
  set fresh 0
  set paths [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 4 \
    -slack_max $::env(FINISH_SETUP_MARGIN_PS)]
  foreach path $paths {
    dict for {name inst} [path_cells $path] {
      set other [twin $inst]
      if {[dict exists $swapped $name] || $other eq ""} {
        continue
      }
      dict set swapped $name [[$inst getMaster] getName]
      replace_cell [get_cells $name] $other
      incr fresh
    }
  }
  puts "eco_finish: setup round $round, [llength $paths] paths under $::env(FINISH_SETUP_MARGIN_PS) ps, $fresh cells swapped"
  if {$fresh == 0} {
    break
  }
}
report_worst_slack -max -digits 1
report_tns -digits 1

# hold in both modes: a swapped cell on a path under the hold margin goes
# back to its master; a swap taken back in one mode is checked in the
# other again, until neither takes one back
proc take_back {label} {
  set back 0
  for {set round 1} {$round <= 10} {incr round} {
    set fresh 0
    foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 4 \
                    -slack_max $::env(FINISH_HOLD_MARGIN_PS)] {
      dict for {name inst} [path_cells $path] {
        if {[dict exists $::swapped $name] && [[$inst getMaster] getName] ne [dict get $::swapped $name]} {
          replace_cell [get_cells $name] [dict get $::swapped $name]
          incr fresh
        }
      }
    }
    puts "eco_finish: $label hold round $round, $fresh swaps taken back"
    incr back $fresh
    if {$fresh == 0} {
      break
    }
  }
  return $back
}
for {set pass 1} {$pass <= 3} {incr pass} {
  set back 0
  foreach sdc [list $::env(SHIFT_SDC) $::env(FUNC_SDC)] {
    load_mode $sdc $current_spef
    incr back [take_back [file rootname [file tail $sdc]]]
    report_worst_slack -min -digits 1
  }
  if {$back == 0} {
    break
  }
}
if {$back != 0} {
  error "eco_finish: swaps still taken back in the third pass"
}
set kept 0
dict for {name master} $swapped {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    incr kept
  }
}
puts "eco_finish: [dict size $swapped] cells swapped to SLVT, $kept kept"

# hold paths still under the margin, where no hold buffer can be added
# without a route: cells slowed by flavour (slow_hold_paths)
if {!$route} {
  slow_hold_paths $current_spef
}

if {!$route} {
  puts "eco_finish: after the swaps"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  write_db $::env(OUTPUT)
  exit
}

# hold: a repeater speeds its far loads, so hold is repaired to the
# margin in both modes, on the extraction and on placement estimates of
# the changed nets
foreach sdc [list $::env(SHIFT_SDC) $::env(FUNC_SDC)] {
  write_current_spef $extracted_spef $current_spef $extracted_pins
  load_mode $sdc $current_spef
  puts "eco_finish: hold repair against $sdc"
  report_checks -path_delay min -digits 1
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $::env(FINISH_HOLD_MARGIN_PS)
}
puts "eco_finish: before the route"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance

# only the repeaters and hold buffers are legalized; the other cells are
# locked in place
legalize_new $before
global_connect

# the nets of new or moved cells, those whose pins changed, and those of
# the ECO route's markers are taken out and routed again
set changed [changed_nets $before $extracted_pins]
marker_nets $::env(REPORTS)/eco_drc.rpt changed
puts "eco_finish: [dict size $changed] nets routed again"
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco_finish.rpt

route_with_retries $::env(REPORTS)/eco_finish_drc.rpt

source flow/fillers.tcl
place_fillers
check_antennas -report_file $::env(REPORTS)/eco_finish_antenna.rpt

write_db $::env(OUTPUT)
