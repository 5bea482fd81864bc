# worst setup path into each top-level unit, for the layout picture: one
# line per unit, "unit slack_ps instance instance ...", from the launch
# register to the endpoint, written to OUTPUT. INPUT is a routed database
# and SPEF its extracted parasitics.
source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
source flow/settings.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}

set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [$path endpoint]]
  set unit [lindex [split [string map {\\ ""} $endpoint] "/."] 0]
  if {[dict exists $worst $unit]} {
    continue
  }
  set instances {}
  foreach pin [$path pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {[lindex $instances end] ne $name} {
      lappend instances $name
    }
  }
  dict set worst $unit [list [format %.1f [$path slack]] $instances]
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
