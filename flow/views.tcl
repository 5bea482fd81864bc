set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set out $::env(OUTPUT)

# one corner a session, or the fast view takes the slow clock-to-output
foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(INPUT)

# the block's own SDC without the port drivers, which the timing model
# would otherwise count into every arc
set sdc [open $::env(FUNC_SDC)]
set text [read $sdc]
close $sdc
set copy [open $out/$design.$corner.sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text {}]
close $copy
set ::clock_tree_built 1
read_sdc $out/$design.$corner.sdc
file delete $out/$design.$corner.sdc
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog $out/$design.v
  write_spef $out/$design.spef
  file copy -force $::env(FUNC_SDC) $out/$design.func.sdc
  file copy -force $::env(SHIFT_SDC) $out/$design.shift.sdc
}
