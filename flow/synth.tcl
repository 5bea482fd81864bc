yosys -import

set top $::env(DESIGN)
set out $::env(RESULTS)
set reports $::env(REPORTS)
set period $::env(CORE_PERIOD_PS)

# kit cells and macros as black boxes
set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use_args {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

read_slang --top $top -G RESYNC_CHECKS=$::env(RESYNC_CHECKS) \
  --compat=vcs --ignore-assertions --keep-hierarchy --unroll-limit=1000000 {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# flops are kept from merging, so that each register of the RTL stays a
# flop of its own name: the rtl check pairs registers by name, and a
# register merged into its equal leaves the logic it feeds unproved
synth -run :coarse -top $top
yosys proc
setattr -set keep 1 t:$*dff*
synth -run coarse:fine -top $top

# units keep their boundaries so that each is mapped on its own and
# floorplan queries can find its cells by instance name
setattr -mod -unset keep_hierarchy *
foreach unit $::env(SYNTH_KEEP) {
  setattr -mod -set keep_hierarchy 1 $unit ${unit}$*
}
flatten
opt_clean -purge

# leaf clock gates from register enables; the test enable is tied low here
# and joined to scan_en when the flops are swapped for scan flops
clockgate -pos $::env(ICG_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(ICG_MIN_FLOPS)

synth -run fine: -top $top -noabc
chformal -remove
delete t:\$print

# registers keep their names for equivalence and for the scan scripts
splitnets
yosys rename -wire t:*DFF*
opt -purge

dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use_args
opt
setundef -zero

abc -D $period {*}$liberty_args {*}$dont_use_args -constr $::env(ABC_CONSTR)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)
insbuf -buf {*}$::env(MIN_BUF)

tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
