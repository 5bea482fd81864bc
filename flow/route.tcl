source flow/setup.tcl

# the detailed router holds every worker of a batch until the batch ends,
# so its resident size rises through the first tenth of iteration 0 and then
# stays; the stage stops before pin access when the host's memory and swap
# together are short of ROUTE_MEMORY_GB
proc meminfo_gb {field} {
  set f [open /proc/meminfo r]
  set text [read $f]
  close $f
  if {![regexp -line "^${field}:\\s+(\\d+) kB" $text -> kb]} {
    error "route: no $field in /proc/meminfo"
  }
  return [expr {$kb / 1048576.0}]
}
set have_gb [expr {[meminfo_gb MemTotal] + [meminfo_gb SwapTotal]}]
puts [format "route: memory and swap %.1f GB, required %s GB" $have_gb $::env(ROUTE_MEMORY_GB)]
if {$have_gb < $::env(ROUTE_MEMORY_GB)} {
  error [format "route: the host has %.1f GB of memory and swap, the router needs %s GB (ROUTE_MEMORY_GB)" $have_gb $::env(ROUTE_MEMORY_GB)]
}
# a detailed route of the flat block takes longer than one sitting (run
# 15: 90 minutes for the first of its three full iterations at 12
# threads), so the router writes the database after each iteration, and a
# stage started again on the same global-routed database goes on from the
# last one. The router then takes the wires that it finds as its start
# and is stepped: an incremental pass finds the markers again, and passes
# around them repair them (on the flow's small example block, a new session
# on a written database found 42 markers in its incremental pass and
# cleared them in one marker pass, run 27). Each start has a folder of its
# own, since the router numbers the iterations of each start from 0. A
# route that is resumed is not the same as one made in a single start.
set snapshots $::env(RESULTS)/route_snapshots
set key [lindex [exec sha256sum $::env(INPUT)] 0]
set known ""
if {[file exists $snapshots/key]} {
  set f [open $snapshots/key r]
  set known [string trim [read $f]]
  close $f
}
set start_db $::env(INPUT)
set start 0
# a start whose router finished keeps its routed database and marker
# report (routed.odb, route_drc.rpt), so that a stage that stopped after
# the router, in the antenna check, the fillers or the write, is not routed
# again
set routed ""
if {$known eq $key} {
  # the last start that wrote a snapshot, and its last iteration
  set last ""
  foreach dir [lsort -dictionary [glob -nocomplain -type d $snapshots/start_*]] {
    if {[file exists $dir/routed.odb] && [file exists $dir/route_drc.rpt]} {
      set routed $dir
    }
    set iters {}
    foreach file [glob -nocomplain $dir/drt_iter*.odb] {
      if {[regexp {drt_iter(\d+)\.odb$} $file -> iter]} {
        lappend iters $iter
      }
    }
    if {[llength $iters] > 0} {
      set last $dir/drt_iter[lindex [lsort -integer $iters] end].odb
    }
    regexp {start_(\d+)$} $dir -> number
    set start [expr {max($start, $number + 1)}]
  }
  if {$last ne ""} {
    set start_db $last
  }
} else {
  file delete -force $snapshots
  file mkdir $snapshots
  set f [open $snapshots/key w]
  puts $f $key
  close $f
}
set folder [format "%s/start_%02d" $snapshots $start]
if {$routed ne ""} {
  set start_db $routed/routed.odb
} else {
  file mkdir $folder
}
puts "route: start $start from $start_db"

read_db $start_db
source flow/settings.tcl

global_connect
check_placement -verbose

if {$routed ne ""} {
  puts "route: the router finished in $routed; its database and markers are taken as they are"
  file copy -force $routed/route_drc.rpt $::env(REPORTS)/route_drc.rpt
} else {
  # M7 straps and supply pins that run out to the die's edge cover M7 signal
  # pins of the north and south edges: 34 shorts and 12 spacing errors on M7
  # that no iteration of the router clears (run 20). pdngen runs the straps
  # to the die's edge; they are cut back here to the core's edge, and each
  # strap becomes its net's pin over its whole length, as in the abstract.
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set trimmed 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set y0 [expr {max([$box yMin], [$core yMin])}]
        set y1 [expr {min([$box yMax], [$core yMax])}]
        lappend straps [list [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1]
        if {$y0 != [$box yMin] || $y1 != [$box yMax]} {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] $y0 [$box xMax] $y1 [$box getWireShapeType]
          odb::dbSBox_destroy $box
          incr trimmed
        }
      }
    }
    set bterm [lindex [$net getBTerms] 0]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    foreach strap $straps {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin {*}$strap
      $bpin setPlacementStatus FIRM
    }
  }
  puts "route: $trimmed M7 straps stopped at the core's edge"

  # the router writes each snapshot under a temporary name and renames it
  # when it is whole; the two newest are kept, a gigabyte or so each
  set_debug_level DRT snapshot 1
  detailed_route_debug -snapshot_dir $folder
  set folder [file normalize $folder]
  exec sh -c "while kill -0 [pid] 2>/dev/null; do ls $folder/drt_iter*.odb 2>/dev/null | sort -V | head -n -2 | xargs -r rm -f; sleep 60; done" &

  # layers M2 to M7, from set_routing_layers in the setup; route_drc.rpt
  # holds the markers left at the end, which the ECO stage reads
  if {$start_db eq $::env(INPUT)} {
    # a marker report after each iteration; the router stops after
    # iteration ROUTE_END_ITER, ahead of its stubborn-tiles flow (see the
    # Makefile)
    detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -drc_report_iter_step 1 \
      -droute_end_iter $::env(ROUTE_END_ITER) -verbose 1
  } else {
    # on a snapshot every net has wires, and the router's own schedule
    # would turn its first three iterations into incremental passes that
    # each make a worker for every tile (about 50 minutes each at 47 GB in
    # run 25) before its marker iterations. The router is stepped as in the
    # ECO stage instead: one incremental pass finds the snapshot's markers,
    # and up to ROUTE_END_ITER passes work only around them. A pin left
    # without an access point by the snapshot's wires stops it with
    # DRT-1231 (run 36, 18 minutes into the incremental pass), and the
    # pin's net is then taken out and the route started again
    source flow/eco_procs.tcl
    route_with_retries $::env(REPORTS)/route_drc.rpt $snapshots/no_access_pins
  }
  # the routed database is written before the report is copied, so that a
  # folder with both holds a whole route (the router's own snapshot after
  # its last iteration, drt_iterN.odb, may be deleted as an older one)
  write_db $folder/routed.odb
  file copy -force $::env(REPORTS)/route_drc.rpt $folder/route_drc.rpt
}
set f [open $::env(REPORTS)/route_drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $f]]
close $f
puts "route: $markers markers left after iteration $::env(ROUTE_END_ITER)"

check_antennas -report_file $::env(REPORTS)/antenna.rpt

# fillers and decaps go in after routing, so that the router does not
# carry their 200,000 instances (with them it reached 36 GB in its first
# iteration)
source flow/fillers.tcl
place_fillers

write_db $::env(OUTPUT)
