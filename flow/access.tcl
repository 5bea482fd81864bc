# Pin access of a database that is about to be routed again, in a session of
# its own, so that the router's data does not stay in the ECO stage's
# session. Writes the signal pins that get no preferred access point.
source flow/setup.tcl
read_db $::env(ACCESS_DB)
source flow/settings.tcl
pin_access

set pins 0
set missing {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    if {[llength [$iterm getPrefAccessPoints]] == 0} {
      lappend missing "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set f [open $::env(ACCESS_LIST) w]
puts $f [join $missing "\n"]
close $f
puts "access: [llength $missing] of $pins signal pins without a preferred access point"
