# a cell's master without its threshold flavour, and its place: a threshold
# swap keeps its wires, since the three flavours of a cell differ only in
# their implant layers
proc footprint {inst} {
  return [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]]
}

# the pins of a net, sorted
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

# the pins of every net of the block, as a dict
proc all_net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [net_pins $net]
  }
  return $pins
}

# a copy of an extracted SPEF without the nets whose pins differ from
# those in the dict extracted_pins, so that such nets are timed on
# placement estimates rather than on their old wires. Names are compared
# with their escaping backslashes dropped, since the database keeps some
# and SPEF adds others.
proc write_current_spef {in out extracted_pins} {
  set stale {}
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {![dict exists $extracted_pins $name] || [dict get $extracted_pins $name] ne [net_pins $net]} {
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

# a mode timed against its own constraints with scan_en left free, so that
# both the functional and the scan input of each flop are timed; every net
# gets a placement estimate first, and the SPEF replaces it on the nets that
# it holds
proc load_mode {sdc spef} {
  sta::clear_sta
  if {[namespace exists ::clock_arrival]} {
    set ::clock_arrival::referenced {}
  }
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $sdc]
  uplevel #0 {source flow/settings.tcl}
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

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

# the signal nets named in the router's marker report, added to the dict
# named by changed; a missing report or a marker without its sources
# stops the stage
proc marker_nets {report changed_name} {
  upvar $changed_name changed
  set block [ord::get_db_block]
  set f [open $report r]
  set text [read $f]
  close $f
  set markers 0
  set sources 0
  set nets {}
  foreach line [split $text "\n"] {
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
          dict set nets $name 1
        }
      }
    }
  }
  if {$sources != $markers} {
    error "eco: $report has $markers markers but $sources lines of their sources"
  }
  puts "eco: $markers markers in $report, [dict size $nets] signal nets in them"
}

# router memory. The detailed router makes a worker for each tile,
# bloated by its 2 um safety margin, and a batch keeps the data of every
# worker that it has run (up to 1,024, a quarter of the tiles at most)
# until the whole batch ends. The router's own tiles of 7 cells give
# batches of 1,024 workers of 8 x 8 um, as much as the die; tiles of 14
# give 270 of 12 x 12 um. The allocator jemalloc (ROUTE_MALLOC, preloaded
# by the Makefile) hands freed pages back between batches. Each stage
# that routes checks the host's memory and the allocator before it reads
# the database.
proc meminfo_gb {field} {
  set f [open /proc/meminfo r]
  set text [read $f]
  close $f
  if {![regexp -line "^${field}:\\s+(\\d+) kB" $text -> kb]} {
    error "route: no $field in /proc/meminfo"
  }
  return [expr {$kb / 1048576.0}]
}

proc check_router_memory {} {
  set have_gb [expr {[meminfo_gb MemTotal] + [meminfo_gb SwapTotal]}]
  puts [format "route: memory and swap %.1f GB, required %s GB" $have_gb $::env(ROUTE_MEMORY_GB)]
  if {$have_gb < $::env(ROUTE_MEMORY_GB)} {
    error [format "route: the host has %.1f GB of memory and swap, the router needs %s GB (ROUTE_MEMORY_GB)" $have_gb $::env(ROUTE_MEMORY_GB)]
  }
  set f [open /proc/self/maps r]
  set maps [read $f]
  close $f
  if {![string match *libjemalloc* $maps]} {
    error "route: the router runs with jemalloc, which this process has not loaded (ROUTE_MALLOC: '$::env(ROUTE_MALLOC)'; Debian's package libjemalloc2)"
  }
  puts "route: jemalloc loaded, tiles of $::env(ROUTE_TILE_GCELLS) global-route cells"
}

# the process's resident and swapped size, written to log once a minute
# while the process lives, and nothing for a sample without a resident
# size; router_memory_peak reads the largest sum back
proc watch_router_memory {log} {
  file delete -force $log
  exec sh -c "while kill -0 [pid] 2>/dev/null; do awk -v t=\$(date +%H:%M:%S) '/^VmRSS:/ {r=\$2} /^VmSwap:/ {s=\$2} END {if (r != \"\") printf \"%s %.2f %.2f\\n\", t, r/1048576, s/1048576}' /proc/[pid]/status >> $log; sleep 60; done" &
}

proc router_memory_peak {log} {
  set f [open /proc/self/status r]
  set status [read $f]
  close $f
  if {![regexp -line {^VmHWM:\s+(\d+) kB} $status -> hwm]} {
    error "route: no VmHWM in /proc/self/status"
  }
  set peak 0.0
  set f [open $log r]
  foreach line [split [read $f] "\n"] {
    if {[regexp {^\S+ ([0-9.]+) ([0-9.]+)$} $line -> rss swap]} {
      set peak [expr {max($peak, $rss + $swap)}]
    } elseif {[string trim $line] ne ""} {
      error "route: unreadable line in $log: $line"
    }
  }
  close $f
  return [format "peak resident %.1f GB, largest resident and swapped %.1f GB (sampled each minute)" \
    [expr {$hwm / 1048576.0}] $peak]
}

# an offset of the router's own schedule, in its tiles of 7 cells, scaled
# to tiles of ROUTE_TILE_GCELLS
proc tile_offset {offset} {
  return [expr {int(round($offset * $::env(ROUTE_TILE_GCELLS) / 7.0))}]
}

# the router stepped through the first ROUTE_END_ITER + 1 iterations of
# its own schedule (FlexDR's strategy: tile size in global-route cells,
# offset, maze iterations, DRC, marker and fixed-shape costs, marker
# decay, rip-up mode 1 ALL or 0 DRC, follow the guides), on tiles of
# ROUTE_TILE_GCELLS cells; its route shape cost is 8 and its marker cost
# 32. Three passes route every net again, the rest work only around
# markers. The router stops early once no marker is left.
proc route_from_global {report} {
  set tile $::env(ROUTE_TILE_GCELLS)
  set schedule [list \
    [list 0 3 8 0 8 1 1] [list -2 3 8 8 8 1 1] [list -5 3 8 8 8 1 1] \
    [list 0 8 8 32 16 0 0] [list -1 8 8 32 16 0 0] [list -2 8 8 32 16 0 0] \
    [list -3 8 8 32 16 0 0] [list -4 8 8 32 16 0 0] [list -5 8 8 32 16 0 0]]
  if {$::env(ROUTE_END_ITER) >= [llength $schedule]} {
    error "route: ROUTE_END_ITER $::env(ROUTE_END_ITER) is past the [llength $schedule] iterations written here"
  }
  file delete -force $report
  detailed_route -single_step_dr -output_drc $report -drc_report_iter_step 1 -verbose 1
  for {set iter 0} {$iter <= $::env(ROUTE_END_ITER)} {incr iter} {
    lassign [lindex $schedule $iter] offset maze drc marker fixed ripup guides
    set t0 [clock seconds]
    drt::step_dr $tile [tile_offset $offset] $maze $drc $marker $fixed 0.95 $ripup $guides
    set markers [detailed_route_num_drvs]
    puts [format "route: iteration %d, %d markers, %.1f minutes" $iter $markers [expr {([clock seconds] - $t0) / 60.0}]]
    if {$markers == 0} {
      break
    }
  }
  drt::step_end
}

# the router stepped on a routed block: one incremental pass (RipUpMode
# INCR: only nets without wires are routed), then passes that work only
# around markers (RipUpMode DRC), with the tiling shifted between passes,
# until no marker is left or ROUTE_END_ITER such passes have run, all on
# tiles of ROUTE_TILE_GCELLS cells. The arguments are as in
# route_from_global, with rip-up mode 3 for INCR.
proc eco_route {report} {
  set tile $::env(ROUTE_TILE_GCELLS)
  file delete -force $report
  detailed_route -single_step_dr -output_drc $report -verbose 1
  set t0 [clock seconds]
  drt::step_dr $tile 0 3 8 0 8 0.95 3 1
  puts "eco: incremental pass, [detailed_route_num_drvs] markers, [expr {[clock seconds] - $t0}] s"
  set offsets {0 -2 -5 -6}
  for {set pass 0} {$pass < $::env(ROUTE_END_ITER) && [detailed_route_num_drvs] > 0} {incr pass} {
    set t0 [clock seconds]
    drt::step_dr $tile [tile_offset [lindex $offsets [expr {$pass % 4}]]] 8 16 32 32 0.95 0 0
    puts "eco: marker pass $pass, [detailed_route_num_drvs] markers, [expr {[clock seconds] - $t0}] s"
  }
  drt::step_end
}

# the route, run again when the router stops on a pin without an access
# point (DRT-1231): the error names only its code, so the pins are read
# from the stage's log and their nets' wires are taken out too, as the
# sign-off command's help on closing advises for DRT-1231 in an ECO route.
# Each start costs a pin access of about 10 minutes and the part of the
# incremental pass before the pin (run 28: three starts, each on a new
# pin).
proc route_with_retries {report} {
  set log $::env(LOGS)/[file rootname [file tail $::env(OUTPUT)]].log
  set handled {}
  for {set attempt 0} {[catch {eco_route $report} message]} {incr attempt} {
    if {![string match *DRT-1231* $message] || $attempt >= 12} {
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
      set net [take_out_pin_net $pin]
      puts "eco: DRT-1231 on $pin, wires of [$net getName] taken out"
      incr fresh
    }
    if {$fresh == 0} {
      error "eco: DRT-1231 again, on no pin that was not already handled"
    }
  }
  set f [open $report r]
  puts "eco: [regexp -all -line {^\s*violation type:} [read $f]] markers left after the route"
  close $f
}

# the nets with a pin within margin ps of the 320 ps slew limit of the
# cells' Liberty at any corner, as a dict of database nets. The limit is
# tightened for the report, so the caller loads its mode again before it
# times anything else.
proc slew_margin_nets {margin report} {
  set_max_transition [expr {320.0 - $margin}] [current_design]
  report_check_types -max_slew -violators > $report
  set f [open $report r]
  set nets {}
  foreach line [split [read $f] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $line -> pin_name]} {
      dict set nets [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]] 1
    } elseif {[string match *VIOLATED* $line]} {
      error "eco: unparsed line of the slew report: $line"
    }
  }
  close $f
  return $nets
}

# the placed cells named in the dict fixed are locked while the others are
# legalized, and placed again after it
proc legalize_new {fixed} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $fixed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# the signal nets to route again, as a dict of database nets: those whose
# pins differ from the dict extracted_pins (a pin swap changes neither a
# cell nor its place) and those on a cell that is new or whose footprint
# differs from the dict before
proc changed_nets {before extracted_pins} {
  set block [ord::get_db_block]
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
  return $changed
}

# the net on a pin (INSTANCE/PIN), with its wires taken out; a pin that is
# not in the database, or on no net, stops the stage
proc take_out_pin_net {pin} {
  set iterm [[ord::get_db_block] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: pin $pin is not in the database"
  }
  set net [$iterm getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  return $net
}

# the instances that drive a pin of a path
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    dict set cells [$inst getName] $inst
  }
  return $cells
}

# hold misses that no take-back mends, where no hold buffer can be added
# without a route (the ECO finish stage with FINISH_ROUTE at 0): a data
# cell or hold buffer on such a path goes to its slower flavour (SLVT to
# LVT, LVT to RVT), which keeps its wires, if functional setup through its
# output keeps FINISH_SETUP_MARGIN_PS. Each round swaps at most one cell of
# each path, the one with the most setup slack; the rounds end when no
# path is under FINISH_HOLD_MARGIN_PS in either mode or no such path has a
# cell left to slow. The functional mode is loaded at the end.
proc slower_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|SL)$} $name -> base flavour]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|DH|DL|ICG|TIE)} $base]} {
    return ""
  }
  set other [[ord::get_db] findMaster ${base}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]]
  if {$other eq "NULL"} {
    return ""
  }
  return [$other getName]
}

# the worst setup slack at a cell's outputs, or "" where none is timed
proc output_setup_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
    if {![string is double -strict $pin_slack]} {
      continue
    }
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

proc slow_hold_paths {spef} {
  set block [ord::get_db_block]
  set slowed {}
  for {set round 1} {$round <= 12} {incr round} {
    # the hold paths under the margin in each mode, with their candidates
    set wanted {}
    set open_paths 0
    foreach sdc [list $::env(SHIFT_SDC) $::env(FUNC_SDC)] {
      load_mode $sdc $spef
      foreach path [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
                      -slack_max $::env(FINISH_HOLD_MARGIN_PS)] {
        incr open_paths
        set candidates {}
        dict for {name inst} [path_cells $path] {
          if {[slower_twin $inst] ne ""} {
            lappend candidates $name
          }
        }
        if {[llength $candidates] > 0} {
          lappend wanted $candidates
        }
      }
    }
    if {$open_paths == 0 || [llength $wanted] == 0} {
      puts "eco_finish: hold round $round, $open_paths paths under $::env(FINISH_HOLD_MARGIN_PS) ps, [llength $wanted] with a cell to slow"
      break
    }
    # setup through each candidate in functional mode, before any swap of
    # this round; a path one of whose cells this round already slowed is
    # left to the next round
    load_mode $::env(FUNC_SDC) $spef
    set fresh 0
    set taken {}
    foreach candidates $wanted {
      set best ""
      set best_slack ""
      foreach name $candidates {
        if {[dict exists $taken $name]} {
          set best ""
          break
        }
        set slack [output_setup_slack [$block findInst $name]]
        if {$slack ne "" && $slack >= $::env(FINISH_SETUP_MARGIN_PS)
            && ($best_slack eq "" || $slack > $best_slack)} {
          set best $name
          set best_slack $slack
        }
      }
      if {$best eq ""} {
        continue
      }
      set inst [$block findInst $best]
      if {![dict exists $slowed $best]} {
        dict set slowed $best [[$inst getMaster] getName]
      }
      dict set taken $best 1
      replace_cell [get_cells $best] [slower_twin $inst]
      incr fresh
    }
    puts "eco_finish: hold round $round, $open_paths paths under $::env(FINISH_HOLD_MARGIN_PS) ps, $fresh cells slowed"
    if {$fresh == 0} {
      break
    }
  }
  puts "eco_finish: [dict size $slowed] cells swapped to a slower flavour for hold"
  foreach sdc [list $::env(SHIFT_SDC) $::env(FUNC_SDC)] {
    load_mode $sdc $spef
    puts "eco_finish: hold against $sdc after the slower flavours"
    report_worst_slack -min -digits 1
  }
}
