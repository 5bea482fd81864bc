# fillers and decaps in every threshold flavour: a gap takes the flavour of
# its neighbours, so each flavour needs its own set (DPL-0050)
proc place_fillers {} {
  set fillers {}
  foreach flavour {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
      lappend fillers ${cell}_ASAP7_75t_$flavour
    }
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose
}
