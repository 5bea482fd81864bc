source flow/setup.tcl
read_db $::env(INPUT)
read_sdc $::env(FUNC_SDC)
source flow/settings.tcl
unset_case_analysis [get_ports scan_en]

# each SRAM hangs alone behind its own clock gate; the gate's clock pin is
# an ordinary sink of the register tree, so the macro is left out of the
# tree builder's macro balancing and sees its input registers' latency plus
# one gate
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# leaf gates split by location into copies that each drive a group of up
# to 12 flops unbuffered; a gate from Yosys' clockgate serves every register
# with its enable, up to 870 of them, and needed two buffer levels below it
proc split_group {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set groups [expr {([llength $sinks] + $limit - 1) / $limit}]
  set half [expr {($groups / 2) * $limit}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_group [lrange $sorted $half end] $limit]]
}

set block [ord::get_db_block]
set gate_limit 12
set gate_nets {}
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
  if {$gated eq "NULL" || $driver eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] > 1} {
    lappend gate_nets $gated
  }
  if {[llength $sinks] <= $gate_limit} {
    continue
  }
  set index 0
  foreach group [split_group $sinks $gate_limit] {
    set xs [lmap sink $group {lindex $sink 1}]
    set ys [lmap sink $group {lindex $sink 2}]
    set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_split$index"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    lappend gate_nets $net
    incr index
    incr copies
  }
}
puts "clock gates: $copies copies of leaf gates"

# root gates move from the row at the core_clk pin to the middle of their
# own sinks, so that the long wire to each unit is repeated ahead of the
# gate as part of the root tree
set clock_net [[$block findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
  set gate [$iterm getInst]
  if {![string match ICG* [[$gate getMaster] getName]] || [string first / [$gate getName]] >= 0} {
    continue
  }
  set xs {}
  set ys {}
  foreach sink [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set middle [expr {[llength $xs] / 2}]
  $gate setPlacementStatus PLACED
  $gate setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
}
global_connect
detailed_placement

# SLVT buffers, wires estimated on M5; the tree builder takes clock gates
# for macros, so the leaf gates are grouped by the macro settings, eight
# within 30 um in place of its default of four within 168 um
set buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 30

foreach entry $macro_clocks {
  lassign $entry iterm net
  $iterm connect $net
}

# a buffer taken out of the tree: its loads move to the net that drives it
proc bypass_buffer {buffer net} {
  set output [[$buffer getFirstOutput] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# the tree builder's balancing buffers are taken out again: it padded every
# branch to the average of its slowest leaf tree, with chains of up to 15
# buffers, and skew is trimmed below instead
set balancing [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] delaybuf_*]
foreach name $balancing {
  set inst [$block findInst $name]
  bypass_buffer $inst [[$inst findITerm A] getNet]
}
puts "clock tree: [llength $balancing] balancing buffers removed"

# leaf gates drive their group directly, as they were sized to; the tree
# builder had put two buffer levels below each
proc tree_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[tree_loads $output]
        odb::dbNet_destroy $output
      }
      odb::dbInst_destroy $inst
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
foreach net $gate_nets {
  foreach iterm [tree_loads $net] {
    if {[$iterm getNet] ne $net} {
      $iterm connect $net
    }
  }
}

# the root gates sit in the middle of their units, so each drives the
# first level of its unit's trees itself, without the buffer that the tree
# builder puts at the root of every tree
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string first / [$gate getName]] >= 0} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  foreach load [$net getITerms] {
    set buffer [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    bypass_buffer $buffer $net
  }
}

# root gates and the gates of the SRAMs, with their 25 fF clock pins, take
# the largest gate; leaf gates of six flops or more the next size up
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set flops 0
  set macro 0
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      incr flops
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
  }
  if {[string first / [$gate getName]] < 0 || $macro} {
    $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_SL]
  } elseif {$flops >= 6} {
    $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
  }
}

# long wires of the root tree are repeated on M5
repair_clock_nets -max_wire_length 100
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(BUFx\w+)_ASAP7_75t_[LR]$} [$master getName] -> cell]} {
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL" && ([$output getSigType] eq "CLOCK" || [sta::is_clock [get_pins [$inst getName]/A]])} {
      $inst swapMaster [[ord::get_db] findMaster ${cell}_ASAP7_75t_SL]
    }
  }
}
# balancing buffers named with a unit's prefix (merge/delaybuf_93_core_clk)
# escape the pattern above, and where a root gate drives a macro tree and
# a register tree, the buffer removal above hands it the register tree's
# root buffer. Both go here, once the repeaters are in: taken out before
# them, the latest core_clk sink came out at 392.6 ps against 363.4.
set balancing {}
foreach inst [$block getInsts] {
  if {[string match */delaybuf_* [$inst getName]]} {
    lappend balancing $inst
  }
}
foreach inst $balancing {
  bypass_buffer $inst [[$inst findITerm A] getNet]
}
set roots 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [string first / [$gate getName]] >= 0} {
    continue
  }
  set net [[$gate findITerm GCLK] getNet]
  foreach load [$net getITerms] {
    set buffer [$load getInst]
    if {![$load isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]
        || ![string match clkbuf_0_* [$buffer getName]]} {
      continue
    }
    bypass_buffer $buffer $net
    incr roots
  }
}
puts "clock tree: [llength $balancing] balancing buffers and $roots tree root buffers removed"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# late arrival of the rising edge at the slow corner, by register or SRAM
# clock pin
proc sink_arrivals {} {
  sta::worst_slack_cmd max
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/clk]
    }
  }
  set arrivals {}
  foreach pin $pins {
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
        set time [expr {[$path arrival] * 1e12}]
        set name [get_full_name $pin]
        if {![dict exists $arrivals $name] || $time > [lindex [dict get $arrivals $name] 1]} {
          dict set arrivals $name [list $clock $time]
        }
      }
    }
    $paths finish
  }
  return $arrivals
}

# earliest and latest sink below each clock net
proc span {net} {
  global arrivals spans branches
  set low 1e9
  set high -1e9
  set nets {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $arrivals $name]} {
      set time [lindex [dict get $arrivals $name] 1]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      continue
    }
    set output [$inst getFirstOutput]
    if {![regexp {^(BUF|ICG)} [[$inst getMaster] getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    set child [$output getNet]
    lassign [span $child] child_low child_high
    set low [expr {min($low, $child_low)}]
    set high [expr {max($high, $child_high)}]
    lappend nets $child
  }
  dict set spans $net [list $low $high]
  dict set branches $net $nets
  return [list $low $high]
}

# delay buffers on the highest branch whose sinks all arrive early, as
# many as keep its latest sink inside the domain's latest arrival; the
# last buffer drives the branch's load, the others drive one buffer each,
# and both delays are taken on the high side
proc delay_branch {net added floor ceiling} {
  global spans branches delays
  lassign [dict get $spans $net] low high
  if {$low > 1e8} {
    return
  }
  set first 30.0
  set step 18.0
  set count [expr {int(min(ceil(($floor - $low - $added - $first) / $step) + 1, \
    floor(($ceiling - $high - $added - $first) / $step) + 1))}]
  # insert_buffer puts each new buffer next to the loads, so the strong
  # buffer goes in last; put in first, it left a BUFx4 driving the branch.
  # A branch behind a root gate is delayed ahead of the gate, so that the
  # gate's enable is timed against a clock as late as its registers'; put
  # behind it, the replay gate's enable from its input port missed by 112 ps
  set driver [$net getFirstOutput]
  set gate ""
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]
      && [string first / [[$driver getInst] getName]] < 0} {
    set gate [[$driver getInst] getName]
  }
  for {set i 0} {$i < $count} {incr i} {
    incr delays
    set cell [expr {$i == $count - 1 ? "BUFx12f_ASAP7_75t_SL" : "BUFx4_ASAP7_75t_SL"}]
    if {$gate ne ""} {
      insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $cell -buffer_name clock_delay$delays -net_name clock_delay$delays
    } else {
      insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name clock_delay$delays -net_name clock_delay$delays
    }
  }
  if {$count > 0} {
    set added [expr {$added + $first + ($count - 1) * $step}]
  }
  foreach child [dict get $branches $net] {
    delay_branch $child $added $floor $ceiling
  }
}

# skew is trimmed on the early branches of each domain, in rounds because
# a buffer's delay depends on the load it is given; the window stays where
# the first round put it, so that a trimmed branch that comes out late
# does not raise the target of the next round
set delays 0
set untrimmed {}
foreach round {1 2 3} {
  set arrivals [sink_arrivals]
  foreach clock {core_clk rx_a_clk rx_b_clk ring_clk} {
    set times {}
    dict for {name entry} $arrivals {
      if {[lindex $entry 0] eq $clock} {
        lappend times [lindex $entry 1]
      }
    }
    set latest [tcl::mathfunc::max {*}$times]
    set earliest [tcl::mathfunc::min {*}$times]
    puts [format "round %d %s: arrivals %.1f to %.1f ps" $round $clock $earliest $latest]
    if {![dict exists $untrimmed $clock]} {
      dict set untrimmed $clock $latest
    }
    set target [dict get $untrimmed $clock]
    set spans {}
    set branches {}
    set root [[$block findBTerm $clock] getNet]
    span $root
    delay_branch $root 0.0 [expr {$target - 55.0}] [expr {$target - 5.0}]
  }
  estimate_parasitics -placement
}
puts "clock tree: $delays delay buffers on early branches"

# the line and ring clocks are delayed at their ports to core_clk's mean
# arrival; in shift every domain runs on one test clock, so a difference
# between two trees' insertion is a hold requirement on every path between
# them
set core_arrival [mean_clock_arrival core_clk slow]
foreach clock {rx_a_clk rx_b_clk ring_clk} {
  set port [$block findBTerm $clock]
  set location [lmap coordinate [[$port getBBox] ll] {expr {$coordinate / 1000.0}}]
  set count 0
  set step 30.0
  set arrival [mean_clock_arrival $clock slow]
  while {$core_arrival - $arrival > $step / 2 && $count < 40} {
    set batch [expr {max(1, int(($core_arrival - $arrival) / $step))}]
    for {set i 0} {$i < $batch} {incr i} {
      incr count
      insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx4_ASAP7_75t_SL \
        -location $location -buffer_name ${clock}_delay$count -net_name ${clock}_delay$count
    }
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_clock_arrival $clock slow]
    set step [expr {max(5.0, ($arrival - $previous) / $batch)}]
  }
  puts [format "%s: %d delay buffers, mean arrival %.1f ps against core_clk's %.1f ps" \
    $clock $count [mean_clock_arrival $clock slow] $core_arrival]
}

# port budgets count from the registers' mean clock arrival from here on
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

report_clock_latency -digits 1
report_clock_skew -digits 1

# scan chains in leaf clock order
source flow/scan_restitch.tcl

repair_clock_nets
if {$::env(CTS_SETUP_REPAIR)} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
}
# the hold delay cells are freed here: with plain buffers alone hold repair
# ran out of its buffer budget (RSZ-0060)
unset_dont_use [get_lib_cells {HB*_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
global_connect
report_design_area
write_db $::env(OUTPUT)
