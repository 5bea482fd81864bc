# run as: DATABASE=X.odb [SPEF=X.spef] [SDC=constraints/func.sdc] [CORNERS="SS TT FF"]
#   openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl
# SS is judged, the other corners are reported

set insertion_limit 350.0
set skew_limit 80.0
set domains {core_clk rx_a_clk rx_b_clk ring_clk}

proc fail_to_run {message} {
  puts "FAIL: the check could not run: $message"
  exit 2
}

if {![info exists ::env(DATABASE)] || ![file isfile $::env(DATABASE)]} {
  fail_to_run "set DATABASE to an existing file"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "SS TT FF"}]
if {![file isfile $sdc]} {
  fail_to_run "no SDC $sdc"
}
if {"SS" ni $corners} {
  fail_to_run "CORNERS must hold SS, the corner that is judged"
}
if {$spef ne "" && ![file isfile $spef]} {
  fail_to_run "no SPEF $spef"
}

# liberty of each corner, macros by their typical view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
define_corners {*}$corners
foreach corner $corners {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind version
      lappend files $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$version
    }
  }
  foreach ram {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    lappend files $lib_dir/$ram.lib
  }
  foreach file $files {
    if {![file isfile $file]} {
      fail_to_run "no Liberty file $file"
    }
    if {[catch {read_liberty -corner $corner $file} message]} {
      fail_to_run "reading $file: $message"
    }
  }
}

if {[catch {read_db $::env(DATABASE)} message]} {
  fail_to_run "reading $::env(DATABASE): $message"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  fail_to_run "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# the macros have a typical view only; the SDC sets the same derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

if {$spef ne ""} {
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $spef} message]} {
      fail_to_run "reading $spef: $message"
    }
  }
  set parasitics "extracted ($spef)"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires on M5"
}

# sinks: register clock pins and macro clock pins, clock gates left out
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      dict set sinks [get_full_name $pin] $pin
      lappend macro_pins [get_full_name $pin]
    }
  }
}
if {[llength $macro_pins] != 6} {
  fail_to_run "found [llength $macro_pins] SRAM clock pins, not 6"
}

# late arrival of the rising edge at each sink, by corner and clock; the
# arrival counts from the clock port, so the port's driver, root gates and
# leaf gates are all inside it
sta::worst_slack_cmd max
set arrivals {}
set unmeasured {}
dict for {name pin} $sinks {
  set vertex [lindex [$pin vertices] 0]
  set found 0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> corner clock mark kind]} {
      continue
    }
    if {$kind ne "prop" || $mark ne "^"} {
      continue
    }
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time rise]) * 1e12}]
    set key [list $corner $clock $name]
    if {![dict exists $arrivals $key] || $time > [dict get $arrivals $key]} {
      dict set arrivals $key $time
    }
    set found 1
  }
  $paths finish
  if {!$found} {
    lappend unmeasured $name
  }
}

puts "parasitics $parasitics; arrivals of the rising edge from the clock port, late analysis with the SDC's derates"
puts "skew is the latest minus the earliest arrival over a domain's register and SRAM clock pins"
set failed 0
if {[llength $unmeasured]} {
  puts "FAIL: [llength $unmeasured] clock pins get no propagated rising edge, such as [lindex $unmeasured 0]"
  set failed 1
}

set judged SS
set means {}
foreach corner $corners {
  foreach clock $domains {
    set times {}
    set macro_times {}
    dict for {key time} $arrivals {
      lassign $key key_corner key_clock name
      if {$key_corner eq $corner && $key_clock eq $clock} {
        lappend times [list $time $name]
        if {$name in $macro_pins} {
          lappend macro_times $time
        }
      }
    }
    if {![llength $times]} {
      puts "FAIL $clock at $corner: no clock pin reached"
      set failed 1
      continue
    }
    set times [lsort -real -index 0 $times]
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set label [string tolower "${clock}_$corner"]
    puts [format "%s %s: %d clock pins, %d of them SRAM, arrivals %.1f to %.1f ps (earliest %s, latest %s)" \
      $corner $clock [llength $times] [llength $macro_times] $earliest $latest $earliest_pin $latest_pin]
    if {[llength $macro_times]} {
      puts [format "%s %s: SRAM clock pins %.1f to %.1f ps" $corner $clock \
        [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $times {lindex $entry 0}]] / [llength $times]}]
    dict set means $corner $clock $mean
    puts [format "FIGURE clock_insertion_%s_ps %.1f" $label $latest]
    puts [format "FIGURE clock_mean_%s_ps %.1f" $label $mean]
    puts [format "FIGURE clock_skew_%s_ps %.1f" $label $skew]
    if {$corner eq $judged} {
      set insertion_verdict [expr {$latest <= $insertion_limit ? "PASS" : "FAIL"}]
      set skew_verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
      if {$insertion_verdict eq "FAIL" || $skew_verdict eq "FAIL"} {
        set failed 1
      }
      puts [format "%s %s insertion at %s %.1f ps, limit %.0f ps" $insertion_verdict $clock $corner $latest $insertion_limit]
      puts [format "%s %s skew at %s %.1f ps, limit %.0f ps" $skew_verdict $clock $corner $skew $skew_limit]
    }
  }
}

# in shift every domain runs on one test clock, so the difference between
# two domains' mean arrivals lands on every path between them
foreach corner $corners {
  foreach clock [lrange $domains 1 end] {
    if {[dict exists $means $corner $clock] && [dict exists $means $corner core_clk]} {
      puts [format "%s %s: mean arrival %.1f ps from core_clk's" $corner $clock \
        [expr {[dict get $means $corner $clock] - [dict get $means $corner core_clk]}]]
    }
  }
}

puts [expr {$failed ? "FAIL" : "PASS"}]
exit $failed
