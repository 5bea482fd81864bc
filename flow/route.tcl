source flow/setup.tcl
source flow/eco_procs.tcl

# memory and swap, and the allocator, before the database is read (see
# check_router_memory in flow/eco_procs.tcl)
check_router_memory

# a route of the flat block takes hours, so a stage whose router finished
# keeps its routed database and marker report (routed.odb,
# route_drc.rpt) beside a hash of its input, and a stage that stopped
# after the router, in the antenna check, the fillers or the write, takes
# them again instead of routing again. The router is stepped (see
# route_from_global), so it writes no database between its iterations.
set checkpoint $::env(RESULTS)/route_checkpoint
set key [lindex [exec sha256sum $::env(INPUT)] 0]
set known ""
if {[file exists $checkpoint/key]} {
  set f [open $checkpoint/key r]
  set known [string trim [read $f]]
  close $f
}
set routed 0
if {$known eq $key && [file exists $checkpoint/routed.odb] && [file exists $checkpoint/route_drc.rpt]} {
  set routed 1
  set start_db $checkpoint/routed.odb
} else {
  file delete -force $checkpoint
  set start_db $::env(INPUT)
}
puts "route: reading $start_db"

read_db $start_db
source flow/settings.tcl

global_connect
check_placement -verbose

if {$routed} {
  puts "route: the router finished in $checkpoint; its database and markers are taken as they are"
  file copy -force $checkpoint/route_drc.rpt $::env(REPORTS)/route_drc.rpt
} else {
  # pdngen runs the M7 straps out to the die's edge, where they cover the
  # M7 signal pins of the north and south edges with shorts that no
  # iteration of the router clears. They are cut back to the core's edge,
  # and each strap becomes its net's pin over its whole length, as in the
  # abstract.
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

  # layers from set_routing_layers in the settings. route_drc.rpt holds
  # the markers left after iteration ROUTE_END_ITER, which the ECO stage
  # reads.
  set memory_log $::env(LOGS)/5_2_route_memory.txt
  watch_router_memory $memory_log
  route_from_global $::env(REPORTS)/route_drc.rpt
  puts "route: [router_memory_peak $memory_log]"
  # the routed database is written before the report is copied, and the
  # key last, so that a folder with all three holds a whole route
  file mkdir $checkpoint
  write_db $checkpoint/routed.odb
  file copy -force $::env(REPORTS)/route_drc.rpt $checkpoint/route_drc.rpt
  set f [open $checkpoint/key w]
  puts $f $key
  close $f
}
set f [open $::env(REPORTS)/route_drc.rpt r]
set markers [regexp -all -line {^\s*violation type:} [read $f]]
close $f
puts "route: $markers markers left after iteration $::env(ROUTE_END_ITER)"

check_antennas -report_file $::env(REPORTS)/antenna.rpt

# fillers and decaps go in after routing, so that the router does not
# carry their 200,000 instances
source flow/fillers.tcl
place_fillers

write_db $::env(OUTPUT)
