# Extraction of a routed database in a session of its own: OpenRCX rewrites
# the wires of the database that it extracts, and a database written after
# it reads back into the router with tens of thousands of markers in every
# tenth of the block (62,931 in the west tenth of run 25's route against
# 106 before extraction), so a stage that goes on to route writes no
# database from a session that extracted.
source flow/setup.tcl
read_db $::env(INPUT)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
