source flow/setup.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]

# fillers out, and the global router follows every change from here on
remove_fillers
global_route -start_incremental

# extracted parasitics, read for each corner; the extraction runs in a
# session of its own, since it rewrites the wires of the database that it
# extracts (see flow/extract.tcl)
set spef [file rootname $::env(OUTPUT)].spef
set ::env(EXTRACT_SPEF) $spef
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/extract.tcl >@ stdout 2>@ stderr

# placement before the repair, to find what it adds, resizes or moves. A
# threshold swap keeps its wires, since the three flavours of a cell differ
# only in their implant layers.
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}
set before {}
set masters {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# the pins of each net as extracted: a net whose pins the repairs change
# has no valid extracted parasitics after that
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set extracted_pins {}
foreach net [$block getNets] {
  dict set extracted_pins [$net getName] [net_pins $net]
}

# a copy of the extracted SPEF without the nets whose pins have changed
# since extraction, so that those are timed on placement estimates rather
# than on the wires of the net as it was (OpenSTA reads such a net with
# STA-1651 and keeps the old wire's load on its driver). Names are compared
# with their escaping backslashes dropped, since the database keeps some
# and SPEF adds others.
proc write_current_spef {in out} {
  set stale {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $::extracted_pins $name] || [dict get $::extracted_pins $name] ne [net_pins $net]} {
      dict set stale [string map {\\ {}} $name] 1
    }
  }
  set fin [open $in r]
  set fout [open $out w]
  set stale_keys {}
  set dropped 0
  set skip 0
  while {[gets $fin line] >= 0} {
    if {$skip} {
      if {[string match {\*END*} $line]} {
        set skip 0
      }
      continue
    }
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      if {[dict exists $stale [string map {\\ {}} $name]]} {
        dict set stale_keys $key 1
      }
    } elseif {[regexp {^\*D_NET (\S+) } $line -> key]} {
      if {[dict exists $stale_keys $key] || [dict exists $stale [string map {\\ {}} $key]]} {
        incr dropped
        set skip 1
        continue
      }
    }
    puts $fout $line
  }
  close $fin
  close $fout
  puts "eco: [dict size $stale] nets changed since extraction, $dropped left out of $out"
}

# each mode is timed against its own constraints, with scan_en free as in
# the earlier stages; clearing the timer drops every input delay, so the
# SDC helper's record of delays with a reference pin is emptied too
proc load_mode {sdc spef} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1

  # both read the setup's variables, so they run at the global level
  uplevel #0 [list read_sdc $sdc]
  uplevel #0 {source flow/settings.tcl}
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]

  # every net gets a placement estimate first, and the extracted SPEF then
  # replaces it on the nets that it holds; a net that a repair changes later
  # in the session is estimated again from placement. Without the estimate,
  # a changed net had no parasitics at all and was timed with no wire
  # (EST-0027), and buffering moves failed (RSZ-0075).
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# setup in functional mode first, then hold in shift and functional mode
load_mode $::env(FUNC_SDC) $spef

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# a repeater halfway between a net's driver and its far loads, those
# farther from the driver than half of the farthest one
proc split_run {net cell name} {
  set net_name [$net getName]
  set driver ""
  set distances {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: net $net_name has no driving cell"
  }
  lassign [inst_center $driver] x0 y0
  set farthest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [inst_center [$iterm getInst]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    dict set distances $iterm $distance
    set farthest [expr {max($farthest, $distance)}]
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  dict for {iterm distance} $distances {
    if {$distance > $farthest / 2} {
      lassign [inst_center [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend far [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set count [llength $far]
  set location [list [expr {($x0 + $sum_x / $count) / 2}] [expr {($y0 + $sum_y / $count) / 2}]]
  insert_buffer -net $net_name -buffer_cell $cell -load_pins $far -location $location -buffer_name $name -net_name $name
  puts [format "eco: %s on %s drives %d of %d loads, %.1f um from the driver to the farthest" \
    $name $net_name $count [dict size $distances] $farthest]
}

# clock pins over 75 ps at the slow corner: the sign-off limit is 60 ps at
# the typical one, where leaf slews read about 0.8 of the slow corner's,
# but a slew that the wire sets reads nearly the same at both (run 26:
# eight pins on one engine leaf at 164 ps at TT and 170 at SS, behind
# 40 um of M2 to M4 from a BUFx8). The leaf gets a repeater halfway to its
# far loads.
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

# slew and capacitance on extracted parasitics first: a routed database of
# run 20 had 912 pins over Liberty's 320 ps at the slow corner, the worst
# on the scan enable's split nets and in the engine
repair_design -slew_margin 10 -cap_margin 10

# pins that repair_design leaves over the slew limit sit at the far end of
# a long run from a strong driver (run 26: a scan enable net from a
# BUFx16f over 64 by 68 um), so each such net gets a repeater halfway
set slew_report [file rootname $::env(OUTPUT)]_slew.rpt
report_check_types -max_slew -violators > $slew_report
set f [open $slew_report r]
set slow_nets {}
foreach line [split [read $f] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
    dict set slow_nets [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]] 1
  } elseif {[string match *VIOLATED* $line]} {
    error "eco: unparsed line of the slew report: $line"
  }
}
close $f
foreach net [dict keys $slow_nets] {
  split_run $net BUFx8_ASAP7_75t_SL eco_slew_repeater[incr repeaters]
}
report_check_types -max_slew -max_capacitance

puts "setup repair against $::env(FUNC_SDC)"
report_worst_slack -max -digits 1
report_tns -digits 1
if {$::env(ECO_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -repair_tns 100
}
set current_spef [file rootname $::env(OUTPUT)]_current.spef
foreach sdc [list $::env(SHIFT_SDC) $::env(FUNC_SDC)] {
  write_current_spef $spef $current_spef
  load_mode $sdc $current_spef
  puts "hold repair against $sdc"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
}

# only new and resized cells are legalized; the others are locked in place
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# new cells on the supplies before the router reads them
global_connect

# the wires of every net on a new, resized or moved cell are taken out
# and routed again, and so are those of every net whose pins changed
# (a pin swap changes neither the cell nor its place)
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND}
      && (![dict exists $extracted_pins $name] || [dict get $extracted_pins $name] ne [net_pins $net])} {
    dict set changed $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}

# the markers that the route stage left (it ends ahead of the router's
# stubborn-tiles flow, see ROUTE_END_ITER in the Makefile): the signal
# nets named in each are taken out and routed again
set f [open $::env(REPORTS)/route_drc.rpt r]
set report [read $f]
close $f
set markers 0
set sources 0
set marker_nets {}
foreach line [split $report "\n"] {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> srcs]} {
    incr sources
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {![regexp {^net:(.+)$} $src -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: net $name of a route marker is not in the database"
      }
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set changed $name $net
        dict set marker_nets $name 1
      }
    }
  }
}
if {$sources != $markers} {
  error "eco: route_drc.rpt has $markers markers but $sources lines of their sources"
}
puts "eco: $markers route markers, [dict size $marker_nets] signal nets in them"
puts "eco: [dict size $changed] nets routed again"
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS)/congestion_eco.rpt

# the router stops on these pins of untouched scan enable nets, one at a
# time and each after a new pin access and part of its incremental pass
# (DRT-1231 in runs 26 and 27, the same pins in both), so their nets are
# routed again from the start
foreach pin {
  {merge/source_r.queue.slots\[994\]$_DFF_P_/SE}
  {engine/flight_returns\[13\]$_SDFF_PP0_/SE}
  {merge/frame_candidate\[877\]$_DFF_P_/SE}
} {
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: pin $pin is not in the database"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    dict set changed [$net getName] $net
    puts "eco: wires of [$net getName] on $pin taken out"
  }
}

# a repair that changed nothing, on a route that left no marker, leaves
# the routing as it was, and the router's pass over the whole block is
# skipped.
#
# With wires already in the database, the router's own schedule turns its
# first three passes into incremental ones (RipUpMode INCR: only nets
# without wires are routed), and each of them still makes a worker for
# every tile of the block: in run 25 one such pass took about 50 minutes at
# 47 GB, so three of them cost more than half of a first route. Here the
# router is stepped instead: one incremental pass routes the nets taken out
# above, and then passes that work only around markers (RipUpMode DRC),
# with the tiling shifted between passes so that a marker on a tile's edge
# lies inside a tile next time, until no marker is left or ROUTE_END_ITER
# such passes have run. The arguments are the router's own
# (FlexDR::SearchRepairArgs: tile size in global-route cells, offset, maze
# iterations, DRC, marker and fixed-shape costs, marker decay, rip-up mode
# 0 DRC or 3 INCR, follow the guides).
proc eco_route {} {
  file delete -force $::env(REPORTS)/eco_drc.rpt
  detailed_route -single_step_dr -output_drc $::env(REPORTS)/eco_drc.rpt -verbose 1
  set t0 [clock seconds]
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  puts "eco: incremental pass, [detailed_route_num_drvs] markers, [expr {[clock seconds] - $t0}] s"
  set offsets {0 -2 -5 -6}
  for {set pass 0} {$pass < $::env(ROUTE_END_ITER) && [detailed_route_num_drvs] > 0} {incr pass} {
    set t0 [clock seconds]
    drt::step_dr 7 [lindex $offsets [expr {$pass % 4}]] 8 16 32 32 0.95 0 0
    puts "eco: marker pass $pass, [detailed_route_num_drvs] markers, [expr {[clock seconds] - $t0}] s"
  }
  drt::step_end
}

if {[dict size $changed] > 0} {
  # the router can stop on a pin of an untouched net that has no access
  # point (DRT-1231, merge/source_r.queue.slots[994]/SE on the scan enable
  # in run 26); the error that it raises names only its code, so the pins
  # are read from the stage's log, their nets' wires are taken out too and
  # the routing is run again, up to three times
  set log $::env(LOGS)/[file rootname [file tail $::env(OUTPUT)]].log
  set handled {}
  for {set attempt 0} {[catch {eco_route} message]} {incr attempt} {
    if {![string match *DRT-1231* $message] || $attempt >= 3} {
      error $message
    }
    set f [open $log r]
    set text [read $f]
    close $f
    set fresh 0
    foreach {line pin} [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text] {
      if {[dict exists $handled $pin]} {
        continue
      }
      dict set handled $pin 1
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: pin $pin of DRT-1231 is not in the database"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: DRT-1231 on $pin, wires of [$net getName] taken out"
      incr fresh
    }
    if {$fresh == 0} {
      error "eco: DRT-1231 again, on no pin that was not already handled"
    }
  }
  # the marker report is the router's; a missing one stops the stage
  set f [open $::env(REPORTS)/eco_drc.rpt r]
  puts "eco: [regexp -all -line {^\s*violation type:} [read $f]] markers left after the route"
  close $f
}

# fillers as in the routing stage
source flow/fillers.tcl
place_fillers
check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt

write_db $::env(OUTPUT)
