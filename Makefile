DESIGN := cartagena_rsm
BUILD ?= build/$(DESIGN)
THREADS ?= 8
SHELL := /bin/bash

export DESIGN THREADS
export RESULTS := $(BUILD)
export REPORTS := $(BUILD)/reports
export LOGS := $(BUILD)/logs
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# sources, as design.json lists them
RTL_DIR ?= rtl
export RTL_FILES := $(RTL_DIR)/rsm_pkg.sv $(filter-out $(RTL_DIR)/rsm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export RESYNC_CHECKS ?= 8
export FUNC_SDC := constraints/func.sdc
export SHIFT_SDC := constraints/shift.sdc

# kit views, unpacked under build at run time
LIB_DIR := $(BUILD)/lib
VTS := L R SL
lib_name = asap7sc7p5t_$(1)_$(2)VT_$(3)_nldm_$(4).lib
define corner_libs
$(foreach vt,$(VTS),\
  $(LIB_DIR)/$(call lib_name,AO,$(vt),$(1),211120) \
  $(LIB_DIR)/$(call lib_name,INVBUF,$(vt),$(1),220122) \
  $(LIB_DIR)/$(call lib_name,OA,$(vt),$(1),211120) \
  $(LIB_DIR)/$(call lib_name,SIMPLE,$(vt),$(1),211120) \
  $(LIB_DIR)/$(call lib_name,SEQ,$(vt),$(1),220123))
endef
export LIBS_SS := $(call corner_libs,SS)
export LIBS_TT := $(call corner_libs,TT)
export LIBS_FF := $(call corner_libs,FF)
export MACRO_LIBS := $(foreach ram,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)
export MACRO_LEFS := $(foreach ram,fakeram_256x128 fakeram7_256x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(ram).lef)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# synthesis: flops, ties and hold buffers in LVT; ABC may pick any flavour
export CORE_PERIOD_PS := 1024
export SYNTH_LIBS := $(LIBS_SS)
export DFF_LIB := $(LIB_DIR)/$(call lib_name,SEQ,L,SS,220123)
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export ICG_CELL := ICGx4_ASAP7_75t_SL
export ICG_MIN_FLOPS := 4
export SYNTH_KEEP := rsm_ingress rsm_merge rsm_conn_engine rsm_frame_path rsm_park_out rsm_replay_port rsm_registers rsm_ring_node
export TIEHI := TIEHIx1_ASAP7_75t_L H
export TIELO := TIELOx1_ASAP7_75t_L L
export MIN_BUF := BUFx2_ASAP7_75t_L A Y
export ABC_CONSTR := $(BUILD)/abc.constr

# floorplan
export UTILIZATION := 0.52
export ASPECT := 1.2
# standard-cell area after placement repair, taps included, over the
# floorplan's count before taps (19,077 to 23,391 um2 on the RTL of
# fd68a30), so that the placed core comes out at 52%
export CELL_GROWTH := 1.23
export CHANNEL_UM := 13.0
# the outline is frozen with the targets (die 280.80 x 235.44 um, inside the
# die-area goal); the core that the cell area, growth and utilization give is
# only printed beside it
export CORE_WIDTH_UM := 276.48
export CORE_HEIGHT_UM := 231.12
export CORE_MARGIN_UM := 2.16

# placement and repair
export PLACE_DENSITY := 0.62
export SCAN_CHAINS := 24
export SCAN_CHAIN_MAX := 1400
export SETUP_MARGIN_PS := 10
export PLACE_SETUP_PASSES := 50
# setup is repaired at placement, after the tree with propagated clocks,
# and at global routing, whose wire estimate reads worse than the tree
# stage's (run 21: -125.6 against -28.2 ps). A change made there is routed
# by the global router alone, where after the detailed route it would
# cost another route.
export CTS_SETUP_REPAIR := 1
export ROUTE_SETUP_REPAIR := 1
export HOLD_MARGIN_PS := 15

# global routing, ending without overflow
export ROUTE_ITERATIONS := 30
export ROUTE_ALLOW_CONGESTION := 0
export ROUTE_HOLD_REPAIR ?= 1

# the detailed router's tiles, in global-route cells (its own schedule
# uses 7), and the allocator that the stages which route preload. The
# router keeps every worker of a batch until the batch ends, and a batch
# of its own tiles holds worker boxes as large as the die; larger tiles
# make fewer workers, and jemalloc hands the freed pages back between
# batches (see route_from_global in flow/eco_procs.tcl)
export ROUTE_TILE_GCELLS := 14
export ROUTE_MALLOC ?= $(firstword $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2 /usr/lib64/libjemalloc.so.2))
$(BUILD)/5_2_route.odb $(BUILD)/5_3_eco.odb $(BUILD)/5_4_eco_finish.odb: private export LD_PRELOAD = $(ROUTE_MALLOC)

# memory and swap that the detailed router needs: the route stage's peak
# over all its iterations (run 39: 30.9 GB, in iteration 1) and about a
# sixth more for the host. The ECO stage's route has not been measured on
# these tiles. Each stage that routes stops before routing when the host
# has less.
export ROUTE_MEMORY_GB ?= 36

# the route stage's last iteration of the router's schedule, counted
# from 0 (route_from_global holds iterations 0 to 8), and the number of
# marker passes of an ECO route. The stage stops ahead of the router's
# flow on "stubborn tiles", which makes nine workers for every box variant
# of every marker and keeps them in one batch; its size grew by 3 to 4 GB
# a minute with 57 and 66 markers left (runs 22 and 23), and iterations 8
# to 10 of run 23 cleared nothing. The ECO stage routes the nets of the
# markers that are left again.
export ROUTE_END_ITER ?= 8

# the routed block's last setup misses are repaired in the ECO stage, with
# extracted parasitics; the nets that the repair changes are timed there on
# placement estimates, which read the whole block 77 ps better than its
# extraction in run 25, and about 3,000 nets are routed again after it, so
# the ECO stage repairs to a larger margin than the earlier stages
export ECO_SETUP_REPAIR ?= 1
# 0: the ECO stage changes nothing and passes the routed database on, with
# the route's markers as its own, so that the finish stage's threshold
# swaps (which change no wire) follow the route at once. Its route costs
# an incremental pass over every tile and passes around the markers (run
# 27: 3 hours 6 minutes), as long as the detailed route itself
export ECO_ROUTE ?= 1
export ECO_SETUP_MARGIN_PS := 15
# every net with a pin within this margin of the 320 ps slew limit on the
# extraction gets a halfway repeater in the ECO stage, since a net routed
# again can come out slower than its extraction (run 27: 27 pins at 320 to
# 342.4 ps after its route)
export ECO_SLEW_MARGIN_PS := 30

# the ECO finish stage repairs the routed block on its own extraction:
# repeaters on nets within the slew margin of the 320 ps limit, threshold
# swaps to SLVT on paths under the setup margin (a swap keeps its wires,
# so these paths are timed on their extracted parasitics), and swaps taken
# back on paths under the hold margin. The setup margin covers the
# repeaters' nets, timed on placement estimates until they are routed.
export FINISH_SLEW_MARGIN_PS := 20
export FINISH_SETUP_MARGIN_PS := 20
export FINISH_HOLD_MARGIN_PS := 5
# 0: the threshold swaps alone, which change no wire and take minutes;
# 1: the repeaters, the hold repair and a route as well, which take hours
# and have not finished in any start (run 28: DRT-1231 on a new pin in
# each of three starts)
export FINISH_ROUTE ?= 0

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS := yosys

.PHONY: all synth floorplan place cts route eco final views signoff early check scripts clean FORCE ci-place ci-check picture
all: final
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_3_scan_swap.odb
place: $(BUILD)/3_4_placed.odb
cts: $(BUILD)/4_2_shift_hold.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_4_eco_finish.odb
final: $(BUILD)/6_final.gds
views: $(BUILD)/views/.done

# a stage is redone when the content of its inputs changes: each stamp holds
# a hash of the inputs and settings, and is rewritten only when that changes
define stamp
$(BUILD)/stamps/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ $(if $(2),sha256sum $(2);) echo '$(3)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,lib,,$(LIBS_SS) $(LIBS_TT) $(LIBS_FF)))
$(BUILD)/lib/.done: $(BUILD)/stamps/lib.sha
	@mkdir -p $(LIB_DIR)
	for lib in $(notdir $(LIBS_SS) $(LIBS_TT) $(LIBS_FF)); do \
	  if [ -f $(PLATFORM_DIR)/lib/NLDM/$$lib.gz ]; then zcat $(PLATFORM_DIR)/lib/NLDM/$$lib.gz > $(LIB_DIR)/$$lib; \
	  else cp $(PLATFORM_DIR)/lib/NLDM/$$lib $(LIB_DIR)/$$lib; fi; done
	touch $@

$(eval $(call stamp,1_synth,flow/synth.tcl $(RTL_FILES) $(MACRO_LIBS),$(RESYNC_CHECKS) $(SYNTH_LIBS) $(DONT_USE) $(ICG_CELL) $(ICG_MIN_FLOPS) $(SYNTH_KEEP)))
$(BUILD)/1_synth.v: $(BUILD)/stamps/1_synth.sha | $(BUILD)/lib/.done
	@mkdir -p $(REPORTS) $(LOGS)
	printf 'set_driving_cell BUFx4_ASAP7_75t_R\nset_load 5.0\n' > $(ABC_CONSTR)
	TMPDIR=/tmp $(YOSYS) -c flow/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

# openroad stages: name, script, checkpoint read, checkpoint written, other
# inputs, and the settings that the stage reads
define stage
$(eval $(call stamp,$(1),flow/$(2) flow/setup.tcl flow/settings.tcl $(3) $(5),$(4) $(6)))
$(4): $(BUILD)/stamps/$(1).sha | $(BUILD)/lib/.done
	@mkdir -p $(REPORTS) $(LOGS)
	INPUT=$(3) OUTPUT=$(4) $(OPENROAD) flow/$(2) > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
	@! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$$$' $(LOGS)/$(1).log || { echo "$(1): a constraint matches nothing"; exit 1; }
endef

$(eval $(call stage,2_1_floorplan,floorplan.tcl,$(BUILD)/1_synth.v,$(BUILD)/2_1_floorplan.odb,$(FUNC_SDC),$(UTILIZATION) $(ASPECT) $(CELL_GROWTH) $(CHANNEL_UM) $(CORE_MARGIN_UM) $(CORE_WIDTH_UM) $(CORE_HEIGHT_UM)))
$(eval $(call stage,2_2_grid,grid.tcl,$(BUILD)/2_1_floorplan.odb,$(BUILD)/2_2_grid.odb,,))
$(eval $(call stage,2_3_scan_swap,scan_swap.tcl,$(BUILD)/2_2_grid.odb,$(BUILD)/2_3_scan_swap.odb,,))
$(eval $(call stage,3_1_place_global,place_global.tcl,$(BUILD)/2_3_scan_swap.odb,$(BUILD)/3_1_place_global.odb,$(FUNC_SDC),$(PLACE_DENSITY)))
$(eval $(call stage,3_2_scan_chains,scan_chains.tcl,$(BUILD)/3_1_place_global.odb,$(BUILD)/3_2_scan_chains.odb,,$(SCAN_CHAINS) $(SCAN_CHAIN_MAX)))
$(eval $(call stage,3_3_repair,repair.tcl,$(BUILD)/3_2_scan_chains.odb,$(BUILD)/3_3_repair.odb,$(FUNC_SDC),$(SETUP_MARGIN_PS) $(PLACE_SETUP_PASSES)))
$(eval $(call stage,3_4_placed,place_detail.tcl,$(BUILD)/3_3_repair.odb,$(BUILD)/3_4_placed.odb,$(FUNC_SDC),))
$(eval $(call stage,4_1_cts,cts.tcl,$(BUILD)/3_4_placed.odb,$(BUILD)/4_1_cts.odb,$(FUNC_SDC) flow/scan_restitch.tcl,$(SETUP_MARGIN_PS) $(CTS_SETUP_REPAIR) $(HOLD_MARGIN_PS)))
$(eval $(call stage,4_2_shift_hold,shift_hold.tcl,$(BUILD)/4_1_cts.odb,$(BUILD)/4_2_shift_hold.odb,$(SHIFT_SDC),$(HOLD_MARGIN_PS)))
$(eval $(call stage,5_1_global_route,global_route.tcl,$(BUILD)/4_2_shift_hold.odb,$(BUILD)/5_1_global_route.odb,$(FUNC_SDC),$(SETUP_MARGIN_PS) $(ROUTE_SETUP_REPAIR) $(HOLD_MARGIN_PS) $(ROUTE_ITERATIONS) $(ROUTE_ALLOW_CONGESTION) $(ROUTE_HOLD_REPAIR)))
$(eval $(call stage,5_2_route,route.tcl,$(BUILD)/5_1_global_route.odb,$(BUILD)/5_2_route.odb,flow/eco_procs.tcl flow/fillers.tcl,$(ROUTE_END_ITER) $(ROUTE_TILE_GCELLS)))
$(eval $(call stage,5_3_eco,eco.tcl,$(BUILD)/5_2_route.odb,$(BUILD)/5_3_eco.odb,$(FUNC_SDC) $(SHIFT_SDC) flow/eco_procs.tcl flow/fillers.tcl flow/extract.tcl,$(ECO_SETUP_MARGIN_PS) $(ECO_SETUP_REPAIR) $(HOLD_MARGIN_PS) $(ROUTE_END_ITER) $(ECO_SLEW_MARGIN_PS) $(ECO_ROUTE) $(ROUTE_TILE_GCELLS)))
$(REPORTS)/eco_drc.rpt: $(BUILD)/5_3_eco.odb ;
$(eval $(call stage,5_4_eco_finish,eco_finish.tcl,$(BUILD)/5_3_eco.odb,$(BUILD)/5_4_eco_finish.odb,$(FUNC_SDC) $(SHIFT_SDC) $(REPORTS)/eco_drc.rpt flow/eco_procs.tcl flow/fillers.tcl flow/extract.tcl,$(FINISH_SLEW_MARGIN_PS) $(FINISH_SETUP_MARGIN_PS) $(FINISH_HOLD_MARGIN_PS) $(ROUTE_END_ITER) $(FINISH_ROUTE) $(ROUTE_TILE_GCELLS)))
$(eval $(call stage,6_final,final.tcl,$(BUILD)/5_4_eco_finish.odb,$(BUILD)/6_final.odb,$(FUNC_SDC),))

$(eval $(call stamp,6_gds,flow/gds.py $(BUILD)/6_final.odb,$(CELL_GDS)))
$(BUILD)/6_final.gds: $(BUILD)/stamps/6_gds.sha
	klayout -zz -r flow/gds.py -rd design=$(DESIGN) -rd def_file=$(BUILD)/6_final.def -rd out=$@ \
	  -rd tech_lef="$(TECH_LEF)" -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt > $(LOGS)/6_gds.log 2>&1

# hand-off views: a session for each corner and kind, since with several
# corners loaded the fast view takes the slow corner's delays
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS TT FF
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef _func_$(corner).sdc _shift_$(corner).sdc))
# the runs/ number that the hand-off SDC names
VIEW_RUN ?=
# placement estimates serve only a trial on a placed database
VIEW_PARASITICS ?= extracted
export VIEW_RUN VIEW_PARASITICS

$(eval $(call stamp,views,flow/views.tcl flow/handoff_sdc.tcl flow/settings.tcl $(BUILD)/6_final.odb $(FUNC_SDC) $(SHIFT_SDC),$(VIEW_RUN) $(VIEW_PARASITICS)))
$(VIEWS)/.done: $(BUILD)/stamps/views.sha $(BUILD)/6_final.gds | $(BUILD)/lib/.done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS) $(LOGS)
	for corner in $(VIEW_CORNERS); do \
	  VIEW_CORNER=$$corner INPUT=$(BUILD)/6_final.odb OUTPUT=$(VIEWS) $(OPENROAD) flow/views.tcl \
	    > $(LOGS)/views_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$$corner.log; exit 1; }; \
	  for mode in func shift; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode INPUT=$(BUILD)/6_final.odb OUTPUT=$(VIEWS) $(OPENROAD) flow/handoff_sdc.tcl \
	      > $(LOGS)/views_$${mode}_$$corner.log 2>&1 || { tail -20 $(LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	cp $(BUILD)/6_final.gds $(VIEWS)/$(DESIGN).gds
	@missing=; for file in $(VIEW_FILES); do [ -s $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: not written:$$missing"; exit 1; fi
	touch $@

# the layout picture: cells coloured by unit and each unit's worst setup
# path; PICTURE_SPEF holds the drawn database's extracted parasitics, and
# with it empty the global route's estimate serves
PICTURE_DB ?= $(BUILD)/6_final.odb
PICTURE_SPEF ?=
picture: | $(BUILD)/lib/.done
	@mkdir -p $(REPORTS) $(LOGS)
	INPUT=$(PICTURE_DB) SPEF=$(PICTURE_SPEF) OUTPUT=$(REPORTS)/worst_paths.txt $(OPENROAD) flow/worst_paths.tcl \
	  > $(LOGS)/worst_paths.log 2>&1 || { tail -20 $(LOGS)/worst_paths.log; exit 1; }
	openroad -python -no_splash -exit flow/picture.py $(PICTURE_DB) $(REPORTS)/picture.png $(REPORTS)/worst_paths.txt

# checks of the placed database and the sign-off command
check: $(BUILD)/3_4_placed.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(BUILD)/3_4_placed.odb

early: $(BUILD)/3_4_placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/3_4_placed.odb

# CI stops after global placement and scan stitching, which the chain rules
# need; utilization and keep-outs are judged on the placed database alone
CI_DATABASE := $(BUILD)/3_2_scan_chains.odb
ci-place: $(CI_DATABASE)

ci-check: $(CI_DATABASE)
	@mkdir -p $(LOGS)
	status=0; \
	openroad -python -no_splash -exit scripts/check_floorplan.py $(CI_DATABASE) global || status=1; \
	DATABASE=$(CI_DATABASE) openroad -no_init -no_splash -exit scripts/check_supplies.tcl > $(LOGS)/ci_supplies.log 2>&1 || status=1; \
	grep -E '^(PASS|FAIL)' $(LOGS)/ci_supplies.log || { tail -20 $(LOGS)/ci_supplies.log; status=1; }; \
	for mode in func shift; do \
	  sdc=$$([ $$mode = func ] && echo $(FUNC_SDC) || echo $(SHIFT_SDC)); \
	  DATABASE=$(CI_DATABASE) MODE=$$mode SDC=$$sdc openroad -no_init -no_splash -exit scripts/check_constraints.tcl \
	    > $(LOGS)/ci_$$mode.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(LOGS)/ci_$$mode.log || { tail -20 $(LOGS)/ci_$$mode.log; status=1; }; \
	  ! grep -E '^\[WARNING STA-[0-9]+\] .* not found\.$$' $(LOGS)/ci_$$mode.log || { echo "$$sdc: a constraint matches nothing"; status=1; }; \
	done; \
	exit $$status

# the project's own checks of the finished block
scripts: $(BUILD)/6_final.odb
	status=0; \
	for script in check_vt_share check_hold_buffers; do \
	  openroad -python -no_splash -exit scripts/$$script.py $(BUILD)/6_final.odb || status=1; \
	done; \
	openroad -python -no_splash -exit scripts/check_utilization.py $(BUILD)/3_4_placed.odb $(BUILD)/6_final.odb || status=1; \
	DATABASE=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef openroad -no_init -no_splash -exit scripts/check_clock_tree.tcl || status=1; \
	python3 scripts/power_activity.py $(BUILD)/6_final.odb $(BUILD)/checks/power || status=1; \
	DATABASE=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final.spef LOAD_VCD=$(BUILD)/checks/power/load.vcd \
	  QUIET_VCD=$(BUILD)/checks/power/quiet.vcd openroad -no_init -no_splash -exit scripts/check_idle_power.tcl || status=1; \
	python3 scripts/scan_shift_sim.py $(BUILD)/6_final.odb $(REPORTS)/scan_chains.txt $(BUILD)/scan_shift || status=1; \
	python3 scripts/reset_xcheck.py $(BUILD)/6_final.odb $(BUILD)/reset_xcheck || status=1; \
	exit $$status

signoff: views
	signoff run signoff/$(DESIGN).toml; status=$$?; \
	$(MAKE) check || status=1; \
	$(MAKE) scripts || status=1; \
	$(MAKE) bench_extra || status=1; \
	exit $$status

# bench runs outside the sign-off command: the latency from the ingress FIFO read, through a probe bound into
# the ingress, and the holes filled during replay, for which the twelve sign-off runs have no room
BENCH_FILES := tb/rsm_packet_pkg.sv tb/rsm_scoreboard_pkg.sv tb/cartagena_rsm_tb.sv tb/rsm_fifo_read_probe.sv \
  tb/rsm_clock_gate_model.sv $(wildcard tb/models/*.sv)

bench_extra:
	mkdir -p $(BUILD)/bench_extra
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --x-initial unique --x-assign unique --top-module cartagena_rsm_tb -o bench \
	  --Mdir $(BUILD)/bench_extra --build-jobs 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
	  -Itb $(RTL_FILES) $(BENCH_FILES) > $(BUILD)/bench_extra/build.log 2>&1 || { tail -20 $(BUILD)/bench_extra/build.log; exit 1; }
	status=0; \
	for run in "latency" "fill_during_replay +seed=5"; do \
	  log=$(BUILD)/bench_extra/$${run%% *}.log; \
	  $(BUILD)/bench_extra/bench +test=$$run > $$log 2>&1; \
	  grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log || { echo "bench run $$run failed, see $$log"; status=1; }; \
	done; \
	figure=$$(sed -n 's/^FIGURE fifo_latency_cycles //p' $(BUILD)/bench_extra/latency.log); \
	echo "latency from the FIFO read: $${figure:-not reported} cycles (at most 20)"; \
	[ -n "$$figure" ] && [ "$$figure" -le 20 ] || status=1; \
	exit $$status

# protocol model check, outside CI
model:
	$(MAKE) -C formal model

clean:
	rm -rf $(BUILD)

.PHONY: model bench_extra
.DELETE_ON_ERROR:
FORCE:
