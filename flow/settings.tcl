# cells kept out of repair and the tree
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*}]

# parasitics estimates; clock wires on M5, where the tree is routed
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
