read_db $::env(INPUT)
set block [ord::get_db_block]

# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of
  if {[info exists clock_of($net)]} {
    return $clock_of($net)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    }
  }
  set clock_of($net) $port
  return $port
}

# whether the flop's data comes, through any logic, from another domain or
# from an input with no clock (a synchronizer's first stage, or a register
# that captures crossing data)
proc crosses {flop domain} {
  global domain_of
  set seen {}
  set queue [list [[$flop findITerm D] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[dict size $seen] > 4000} {
      return 1
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_* [$bterm getName]]} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[info exists domain_of($driver)]} {
        if {$domain_of($driver) ne $domain} {
          return 1
        }
        continue
      }
      if {[[$driver getMaster] isBlock]} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return 0
}

# scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    error "scan: [$inst getName] has no clock port behind it"
  }
  set domain_of($inst) $domain
  dict lappend flops $domain $inst
}

# one chain per domain, and each further chain to the domain whose chains
# are longest, which keeps the longest chain as short as it can be
set total $::env(SCAN_CHAINS)
set chains_of {}
dict for {domain members} $flops {
  dict set chains_of $domain 1
}
for {set used [dict size $chains_of]} {$used < $total} {incr used} {
  set longest ""
  dict for {domain count} $chains_of {
    set length [expr {[llength [dict get $flops $domain]] / double($count)}]
    if {$longest eq "" || $length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}
set most 0
dict for {domain count} $chains_of {
  set most [expr {max($most, int(ceil([llength [dict get $flops $domain]] / double($count))))}]
}
if {$most > $::env(SCAN_CHAIN_MAX)} {
  puts "scan: chains of up to $most flops, over the limit of $::env(SCAN_CHAIN_MAX)"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order one strip of flops: down its west half in rows, back up its east half
proc serpentine {members band} {
  set keyed {}
  foreach inst $members {
    lappend keyed [list $inst {*}[centre $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {down up} {
    set rows {}
    foreach entry $part {
      dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach entry $row {
        lappend order [lindex $entry 0]
      }
    }
  }
  return $order
}

# the registers that may end a chain: none fed from another domain, which
# would give a synchronizer's first stage a second load, and preferably one
# with a synchronous reset (Yosys names them $_SDFF*), so that scan_out is
# known once the reset has acted
proc tails {order domain} {
  set found {}
  foreach inst $order {
    if {[string match {*$_SDFF*} [$inst getName]] && ![crosses $inst $domain]} {
      lappend found $inst
    }
  }
  return $found
}

# each domain's flops cut into strips of equal count from west to east
set band [expr {[ord::microns_to_dbu 5.0]}]
set chains {}
dict for {domain members} $flops {
  set count [dict get $chains_of $domain]
  set keyed {}
  foreach inst $members {
    lappend keyed [list $inst {*}[centre $inst]]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set size [expr {int(ceil([llength $keyed] / double($count)))}]
  set strips {}
  for {set start 0} {$start < [llength $keyed]} {incr start $size} {
    lappend strips [lmap entry [lrange $keyed $start [expr {$start + $size - 1}]] {lindex $entry 0}]
  }

  # a strip with no reset register to end on borrows one from a strip
  # that has two or more
  set candidates [lmap strip $strips {tails $strip $domain}]
  for {set index 0} {$index < [llength $strips]} {incr index} {
    if {[llength [lindex $candidates $index]]} {
      continue
    }
    for {set other 0} {$other < [llength $strips]} {incr other} {
      set spare [lindex $candidates $other]
      if {[llength $spare] > 1} {
        set inst [lindex $spare 0]
        lset candidates $other [lrange $spare 1 end]
        lset candidates $index [list $inst]
        set from [lindex $strips $other]
        lset strips $other [lsearch -all -inline -not -exact $from $inst]
        lset strips $index [concat [lindex $strips $index] [list $inst]]
        break
      }
    }
  }

  foreach strip $strips tail $candidates {
    set x 0
    foreach inst $strip {
      incr x [lindex [centre $inst] 0]
    }
    set order [serpentine $strip $band]
    if {[llength $tail]} {
      set last [lindex [lsort -integer -decreasing [lmap inst $tail {lsearch -exact $order $inst}]] 0]
    } else {
      for {set last [expr {[llength $order] - 1}]} {$last >= 0 && [crosses [lindex $order $last] $domain]} {incr last -1} {}
    }
    if {$last < 0} {
      error "scan: every flop of a chain in $domain is fed from another domain"
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [list [expr {$x / [llength $strip]}] $domain $order]
  }
}

# chains take the scan inputs in the order of their places along the edge,
# and the scan output of the same index
proc ports_by_x {block pattern} {
  set keyed {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend keyed [list $bterm [$box xMin]]
    }
  }
  return [lmap entry [lsort -integer -index 1 $keyed] {lindex $entry 0}]
}
set inputs [ports_by_x $block {scan_in\[*\]}]

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS)/scan_chains.txt w]
set index 0
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain x domain order
  set scan_in [lindex $inputs $index]
  set scan_out [$block findBTerm [string map {scan_in scan_out} [$scan_in getName]]]

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $net
  }
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [net_of $block [$inst findITerm QN] "[$inst getName]_scan"]
  }

  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  puts $report "[$scan_in getName] [$scan_out getName] $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr index
}
close $report

# drivers left with no load after the scan outputs were taken over
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TIE|BUF)} $master]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

puts "scan: [llength $chains] chains"
foreach domain [dict keys $chains_of] {
  puts "scan: $domain [dict get $chains_of $domain] chains, [llength [dict get $flops $domain]] flops"
}
write_db $::env(OUTPUT)
