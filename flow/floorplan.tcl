source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_verilog $::env(INPUT)
link_design $design

# abc's buffers go, and repair rebuilds what the placed netlist needs
remove_buffers

# core size from the netlist: cells grown by the expected scan, tap and
# repair area, plus macros, at the target utilization and aspect ratio
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area * $::env(CELL_GROWTH) + $macro_area) / $::env(UTILIZATION)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]

# both sides and the margin are multiples of 2.16 um, which is eight rows
# and 45 M4 tracks, so that the macros flush with the north edge have their
# pins on track
set grid 2.16
set sized_height [expr {$grid * round(sqrt($core_area / $::env(ASPECT)) / $grid)}]
set sized_width [expr {$grid * round($sized_height * $::env(ASPECT) / $grid)}]
puts [format "floorplan: core %.2f x %.2f um by the cell area" $sized_width $sized_height]
set width $::env(CORE_WIDTH_UM)
set height $::env(CORE_HEIGHT_UM)
set margin $::env(CORE_MARGIN_UM)
set die_x [expr {$width + 2 * $margin}]
set die_y [expr {$height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x $die_y] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $platform/openRoad/make_tracks.tcl
read_sdc $::env(FUNC_SDC)
source flow/settings.tcl
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_x $die_y]

# macros: one band along the north edge, pins facing west into a channel,
# from west to east state A, state B, holes A, holes B, then both
# descriptor banks stacked in one column
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 2} {
    error "floorplan: expected two $master_name, found [llength $found]"
  }
  return [lsort $found]
}
set state [macros_of $block fakeram_256x128]
set holes [macros_of $block fakeram7_256x256]
set descriptors [macros_of $block fakeram_256x64]

set channel $::env(CHANNEL_UM)
set top [expr {$margin + $height}]
set x [expr {$margin + $channel}]
foreach name [concat $state $holes [list [lindex $descriptors 0]]] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
  set x [expr {0.054 * ceil($x / 0.054)}]
  place_macro -macro_name $name -location [list $x [expr {$top - $macro_height}]] -orientation R0 -exact
  if {$name eq [lindex $descriptors 0]} {
    place_macro -macro_name [lindex $descriptors 1] \
      -location [list $x [expr {$top - 2 * $macro_height}]] -orientation R0 -exact
  }
  set x [expr {$x + $macro_width + $channel}]
}
set band_east [expr {$x - $channel}]
puts [format "floorplan: macro band ends at x = %.2f um" $band_east]

# root clock gates in a row just north of the core_clk pin; they are the
# top-level gates that core_clk drives directly
set clock_net [[$block findBTerm core_clk] getNet]
set x [expr {$die_x / 2 - 8.0}]
set y [expr {$margin + 4 * 0.27}]
foreach iterm [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} [$clock_net getITerms]] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] && [string first / [$inst getName]] < 0} {
    set x [expr {0.054 * round($x / 0.054)}]
    place_inst -name [$inst getName] -location [list $x $y] -status FIRM
    set x [expr {$x + [ord::dbu_to_microns [[$inst getMaster] getWidth]] + 0.216}]
  }
}

# keep the rows clear of the macros, with taps every 25 um
set halo 1.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# pins by interface: MAC ports west (A above B), egress east, park and
# replay south with core_clk at the centre, ring and scan on the north
# edge outside the macro band
set middle_y [expr {$die_y / 2}]
set middle_x [expr {$die_x / 2}]
place_pin -pin_name core_clk -layer M5 -location [list $middle_x 0] -pin_size {0.024 0.24} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list [expr {$middle_x + 2.016}] 0] -pin_size {0.024 0.24} -force_to_die_boundary

set_io_pin_constraint -region left:$middle_y-$die_y -pin_names [get_ports {rx_a_*}]
set_io_pin_constraint -region left:0-$middle_y -pin_names [get_ports {rx_b_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {egress_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {park_* replay_*}]
set_io_pin_constraint -region top:$band_east-$die_x -pin_names [get_ports {ring_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {scan_*}]

set exclude {}
foreach name [concat $state $holes $descriptors] {
  set box [[$block findInst $name] getBBox]
  lappend exclude -exclude top:[ord::dbu_to_microns [$box xMin]]-[ord::dbu_to_microns [$box xMax]]
}
place_pins -hor_layers M4 -ver_layers {M5 M7} -min_distance 0.192 {*}$exclude

report_design_area
write_db $::env(OUTPUT)
