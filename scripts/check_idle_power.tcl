# run as: DATABASE=X.odb [SPEF=X.spef] [LOAD_VCD=...] [QUIET_VCD=...]
#   openroad -no_init -no_splash -exit scripts/check_idle_power.tcl
# the VCD files come from scripts/power_activity.py on the same layout's netlist

set idle_limit 0.15
set minimum_annotated 0.95

proc fail_to_run {message} {
  puts "FAIL: the check could not run: $message"
  exit 2
}

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set database [setting DATABASE ""]
set spef [setting SPEF ""]
set sdc [setting SDC constraints/func.sdc]
set scope [setting SCOPE power_window/bench/dut]
set windows [list load [setting LOAD_VCD build/checks/power/load.vcd] quiet [setting QUIET_VCD build/checks/power/quiet.vcd]]
foreach file [list $database $sdc {*}[dict values $windows]] {
  if {![file isfile $file]} {
    fail_to_run "no file '$file'"
  }
}
if {$spef ne "" && ![file isfile $spef]} {
  fail_to_run "no SPEF $spef"
}

# typical corner, as the sign-off power figure
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
    lassign [split $group _] kind version
    lappend libs $lib_dir/asap7sc7p5t_${kind}_${vt}_TT_nldm_$version
  }
}
foreach ram {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
  lappend libs $lib_dir/$ram.lib
}
foreach file $libs {
  if {![file isfile $file] || [catch {read_liberty $file} message]} {
    fail_to_run "reading Liberty $file"
  }
}

if {[catch {read_db $database} message]} {
  fail_to_run "reading $database: $message"
}

# before the tree each clock port drives its registers unbuffered, and the
# flops' internal power read at that slew is many times too high
set flops 0
set treed 0
set buffered {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set clock [$inst findITerm CLK]
  if {!([string match DFF* $master] || [string match SDF* $master]) || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  if {![dict exists $buffered $net]} {
    dict set buffered $net 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
        dict set buffered $net [expr {[string match BUF* $driver] || [string match *INV* $driver] || [string match ICG* $driver]}]
        break
      }
    }
  }
  incr flops
  incr treed [dict get $buffered $net]
}
if {$flops == 0 || $treed < $flops / 2} {
  fail_to_run "$database has no clock tree ($treed of $flops flops clocked from a tree buffer)"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail_to_run "reading $sdc: $message"
}
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail_to_run "reading $spef: $message"
  }
  set parasitics "extracted ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# power by group: total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total; the standard cells are
# the total less macros and pads
set report [file join [file dirname [dict get $windows load]] annotation.txt]
set power {}
foreach {window file} $windows {
  if {[catch {read_vcd -scope $scope $file} message]} {
    fail_to_run "reading $file: $message"
  }
  report_activity_annotation > $report
  set counts {}
  foreach line [split [read [set channel [open $report]]] "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> origin count]} {
      dict set counts $origin $count
    }
  }
  close $channel
  if {![dict exists $counts vcd] || ![dict exists $counts unannotated]} {
    fail_to_run "cannot read the activity annotation report of $file"
  }
  set pins [tcl::mathop::+ {*}[dict values $counts]]
  set share [expr {double([dict get $counts vcd]) / $pins}]
  if {$share < $minimum_annotated} {
    puts [format "FAIL %s: %d of %d pins have activity from %s (%.1f%%), limit %.0f%%" \
      $window [dict get $counts vcd] $pins $file [expr {100 * $share}] [expr {100 * $minimum_annotated}]]
    exit 1
  }
  if {[catch {sta::design_power [sta::cmd_scene]} groups] || [llength $groups] != 24} {
    fail_to_run "no power figures for $window: $groups"
  }
  set cells [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
  if {!($cells > 0.0)} {
    fail_to_run "standard-cell power of $window is $cells W"
  }
  dict set power $window $cells
  puts [format "%s: %s, %d of %d pins annotated; standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f, leakage %.3f), macros %.3f mW left out" \
    $window $file [dict get $counts vcd] $pins [expr {$cells * 1e3}] [expr {[lindex $groups 7] * 1e3}] \
    [expr {[lindex $groups 11] * 1e3}] [expr {[lindex $groups 15] * 1e3}] [expr {([lindex $groups 2] - [lindex $groups 18]) * 1e3}] \
    [expr {[lindex $groups 19] * 1e3}]]
}

set ratio [expr {[dict get $power quiet] / [dict get $power load]}]
puts "parasitics $parasitics, corner TT"
puts [format "FIGURE load_power_mw %.3f" [expr {[dict get $power load] * 1e3}]]
puts [format "FIGURE idle_power_mw %.3f" [expr {[dict get $power quiet] * 1e3}]]
puts [format "FIGURE idle_power_pct %.2f" [expr {100 * $ratio}]]
set verdict [expr {$ratio <= $idle_limit ? "PASS" : "FAIL"}]
puts [format "%s idle standard-cell power %.2f%% of full load, limit %.0f%%" $verdict [expr {100 * $ratio}] [expr {100 * $idle_limit}]]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
