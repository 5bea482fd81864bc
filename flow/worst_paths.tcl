# worst setup path into each top-level unit, and into the output ports,
# the clock gates' enables and the top level's registers, for the layout
# picture: one line per class, "unit slack_ps instance instance ...", from the launch
# register to the endpoint, written to OUTPUT. INPUT is a routed database
# and SPEF its extracted parasitics; with SPEF empty, the global route's
# estimate serves, for a picture of a database before detailed routing.
source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/settings.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  estimate_parasitics -global_routing
}

set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  # a class for each unit, and one each for output ports, clock-gate
  # enables and the top level's own registers
  set endpoint [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $endpoint]
  if {[$endpoint is_top_level_port]} {
    set unit ports
  } elseif {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
    set unit clock_gates
  } elseif {[string first / [get_full_name $cell]] < 0} {
    set unit top
  } else {
    set unit [lindex [split [get_full_name $cell] /] 0]
  }
  if {[dict exists $worst $unit]} {
    continue
  }
  set instances {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {[llength $cell] == 0} {
      continue
    }
    set name [get_full_name $cell]
    if {[lindex $instances end] ne $name} {
      lappend instances $name
    }
  }
  dict set worst $unit [list [format %.1f [get_property $path slack]] $instances]
}
if {[dict size $worst] == 0} {
  error "worst_paths: no path found"
}
set f [open $::env(OUTPUT) w]
dict for {unit entry} $worst {
  lassign $entry slack instances
  puts $f "$unit $slack [join $instances]"
  puts "worst_paths: $unit $slack ps, [llength $instances] instances"
}
close $f
