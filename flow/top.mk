# Top level stages

TOP := build/rems_trig
TOP_STAGES := flow/scripts/load.tcl flow/rems_trig/settings.tcl flow/constraints/rems_trig_func.sdc \
	flow/constraints/rems_trig_shift.sdc flow/constraints/rems_trig_common.sdc flow/scripts/openroad_session.sh
TOP_RTL = rtl/rems_pkg.sv $(filter-out rtl/rems_pkg.sv,$(wildcard rtl/*.sv))
PLACED_VIEWS := $(TILE)/placed_views

# Choose the tile views that the top reads
# The routed tile's views are the default. TOP_TILE_VIEWS=placed lets the top go ahead on the placed tile's views.
TOP_TILE_VIEWS ?= routed
ifeq ($(TOP_TILE_VIEWS),placed)
TOP_VIEW_DIR := $(PLACED_VIEWS)
else
TOP_VIEW_DIR := $(TILE)/views
endif
TOP_VIEWS := $(addprefix $(TOP_VIEW_DIR)/,rems_tile.lef rems_tile_ss.lib rems_tile_ff.lib rems_tile_tt.lib)

# Write the tile's typical view
# Power and drop are judged at the typical corner, which needs the tile's own typical arcs.
$(TILE)/views/rems_tile_tt.lib: $(TILE_VIEWS)
	$(call openroad_stage,rems_tile,flow/scripts/timing_model.tcl,$(TILE)/views/timing_model_tt.log,CORNERS=tt)

# Synthesis in ORFS with the tiles as black boxes
$(TOP)/synth.sum: FORCE
	$(call stamp,$@,$(TOP_RTL) flow/rems_trig/config.mk flow/rems_trig/synth_canonicalize.tcl flow/constraints/rems_trig_func.sdc flow/constraints/rems_trig_common.sdc,$(FFE_TAPS) $(TILE_DONT_USE))
# $(1) folder of synth.v and synth.log, $(2) further ORFS variables
define top_synth
	rm -rf $(1)/orfs
	$(TIMED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/rems_trig/config.mk \
	  WORK_HOME=$(1)/orfs FFE_TAPS=$(FFE_TAPS) NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)" $(2) \
	  $(1)/orfs/results/asap7/rems_trig/base/1_2_yosys.v > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	cp $(1)/orfs/results/asap7/rems_trig/base/1_2_yosys.v $(1)/synth.v
endef
$(TOP)/synth.v: $(TOP)/synth.sum
	@echo "== rems_trig: synthesis at $(FFE_TAPS) taps, tiles as black boxes"
	$(call top_synth,$(TOP))

# Copy the tile's LEF without its M5 obstruction
# The floorplan blocks M5 over each tile instead, so that the global router sees M6 over the tiles whole. The
# copy stays out of the DEF's folder, from which the GDS step reads every LEF.
$(TOP)/route_lef/rems_tile_route.lef: $(TOP_VIEW_DIR)/rems_tile.lef
	@mkdir -p $(TOP)/route_lef
	awk '/^  OBS/ {obs = 1} /^  END/ {obs = 0} obs && /^    LAYER/ {skip = ($$2 == "M5")} !(obs && skip)' $< > $@
	@grep -q 'LAYER M5' $< && ! awk '/^  OBS/,/^  END/' $@ | grep -q 'LAYER M5' || { echo "no M5 obstruction removed from $<"; exit 1; }

# Own stages
$(TOP)/floorplan.sum: $(TOP)/synth.v $(TOP_VIEWS) $(TOP)/route_lef/rems_tile_route.lef FORCE
	$(call stamp,$@,$(TOP)/synth.v $(TOP_VIEWS) $(TOP)/route_lef/rems_tile_route.lef $(TOP_STAGES) flow/scripts/floorplan_top.tcl,$(TOP_VIEW_DIR))
$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call openroad_stage,rems_trig,flow/scripts/floorplan_top.tcl,$(TOP)/floorplan.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))

$(TOP)/pdn.sum: $(TOP)/floorplan.odb FORCE
	$(call stamp,$@,$< $(TOP_STAGES) flow/scripts/pdn_top.tcl)
$(TOP)/pdn.odb: $(TOP)/pdn.sum
	$(call openroad_stage,rems_trig,flow/scripts/pdn_top.tcl,$(TOP)/pdn.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))

$(TOP)/scan.sum: $(TOP)/pdn.odb FORCE
	$(call stamp,$@,$< $(TOP_STAGES) flow/scripts/scan_swap.tcl)
$(TOP)/scan.odb: $(TOP)/scan.sum
	$(call openroad_stage,rems_trig,flow/scripts/scan_swap.tcl,$(TOP)/scan.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))

$(TOP)/global_place.sum: $(TOP)/scan.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_STAGES) flow/scripts/global_place_top.tcl flow/scripts/scan_stitch_top.tcl flow/scripts/broadcast_top.tcl)
$(TOP)/global_place.odb: $(TOP)/global_place.sum
	$(call openroad_stage,rems_trig,flow/scripts/global_place_top.tcl,$(TOP)/global_place.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))

$(TOP)/placed.sum: $(TOP)/global_place.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_STAGES) flow/scripts/detail_place_top.tcl)
$(TOP)/placed.odb: $(TOP)/placed.sum
	$(call openroad_stage,rems_trig,flow/scripts/detail_place_top.tcl,$(TOP)/placed.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))

$(TOP)/cts.sum: $(TOP)/placed.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_STAGES) flow/scripts/clock_tree_top.tcl flow/scripts/clock_balance_top.tcl \
	  flow/scripts/repair_top.tcl)
$(TOP)/cts.odb: $(TOP)/cts.sum
	$(call openroad_stage,rems_trig,flow/scripts/clock_tree_top.tcl,$(TOP)/cts.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))

$(TOP)/global_route.sum: $(TOP)/cts.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_STAGES) flow/scripts/global_route_top.tcl flow/scripts/repair_top.tcl)
$(TOP)/global_route.odb: $(TOP)/global_route.sum
	$(call openroad_stage,rems_trig,flow/scripts/global_route_top.tcl,$(TOP)/global_route.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))

# Detailed route
$(TOP)/route.sum: $(TOP)/global_route.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_STAGES) flow/scripts/detail_route.tcl)
$(TOP)/route.odb: $(TOP)/route.sum
	$(call openroad_stage,rems_trig,flow/scripts/detail_route.tcl,$(TOP)/route.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR) ROUTE_THREADS=$(ROUTE_THREADS))

# Repair of the last misses on the routed database
# The route is extracted in a session of its own, since extraction drops the patch rectangles of the wires in the
# session's database (flow/scripts/extract.tcl).
$(TOP)/eco.sum: $(TOP)/route.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_STAGES) flow/scripts/eco_top.tcl flow/scripts/eco_route.tcl flow/scripts/clock_balance_top.tcl \
	  flow/scripts/repair_top.tcl flow/scripts/extract.tcl)
$(TOP)/eco.odb: $(TOP)/eco.sum
	$(call openroad_stage,rems_trig,flow/scripts/extract.tcl,$(TOP)/route_extract.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR) STAGE=route)
	$(call openroad_stage,rems_trig,flow/scripts/eco_top.tcl,$(TOP)/eco.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR) ROUTE_THREADS=$(ROUTE_THREADS))
	@grep '^eco' $(TOP)/eco.log

# Check that the ECO's patch check rejects a routed DEF without patches
# The bad input is a copy of the route stage's DEF with every patch rectangle taken out of its nets.
ECO_PATCH_FAULT := $(TOP)/eco_patch_fault
.PHONY: eco-patch-fault
eco-patch-fault: $(TOP)/route.odb
	@mkdir -p $(ECO_PATCH_FAULT)
	sed -E '/^NETS /,/^END NETS/s/ RECT \( -?[0-9]+ -?[0-9]+ -?[0-9]+ -?[0-9]+ \)//' $(TOP)/route.def > $(ECO_PATCH_FAULT)/route_no_patches.def
	@! cmp -s $(TOP)/route.def $(ECO_PATCH_FAULT)/route_no_patches.def || { echo "eco-patch-fault: the route's DEF has no patch"; exit 1; }
	@if LEVEL=rems_trig BEFORE=$(TOP)/route.def AFTER=$(TOP)/route.def $(OPENROAD) flow/scripts/check_patches.tcl > $(ECO_PATCH_FAULT)/good.log 2>&1; \
	  then grep '^eco patches' $(ECO_PATCH_FAULT)/good.log; else tail -n 5 $(ECO_PATCH_FAULT)/good.log; echo "eco-patch-fault: the route's own DEF failed"; exit 1; fi
	@if LEVEL=rems_trig BEFORE=$(TOP)/route.def AFTER=$(ECO_PATCH_FAULT)/route_no_patches.def $(OPENROAD) flow/scripts/check_patches.tcl > $(ECO_PATCH_FAULT)/bad.log 2>&1; \
	  then grep '^eco patches' $(ECO_PATCH_FAULT)/bad.log; echo "eco-patch-fault: a DEF without patches passed"; exit 1; fi
	@grep 'left no patch rectangle' $(ECO_PATCH_FAULT)/bad.log \
	  || { tail -n 5 $(ECO_PATCH_FAULT)/bad.log; echo "eco-patch-fault: the check failed for another reason"; exit 1; }
	@echo "eco-patch-fault: the DEF without patches was rejected as expected"

# Setup repair by Vt on the routed database
# The swaps are listed in one session and applied to the routed database in another, so the wires stay.
$(TOP)/vt_swap.sum: $(TOP)/eco.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_STAGES) flow/scripts/vt_swap_top.tcl flow/scripts/repair_top.tcl flow/scripts/vt_apply.tcl flow/scripts/vt_speed_up.tcl flow/scripts/vt_recover.tcl)
$(TOP)/vt_swap.odb: $(TOP)/vt_swap.sum
	$(call openroad_stage,rems_trig,flow/scripts/vt_swap_top.tcl,$(TOP)/vt_swap.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))
	@grep '^vt_swap' $(TOP)/vt_swap.log
	$(call openroad_stage,rems_trig,flow/scripts/vt_apply.tcl,$(TOP)/vt_apply.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))
	@grep '^vt_apply' $(TOP)/vt_apply.log

# Fill and final database
$(TOP)/final.sum: $(TOP)/vt_swap.odb FORCE
	$(call stamp,$@,$< $(TOP_VIEWS) $(TOP_STAGES) flow/scripts/finish.tcl)
$(TOP)/final.odb $(TOP)/final.def &: $(TOP)/final.sum
	$(call openroad_stage,rems_trig,flow/scripts/finish.tcl,$(TOP)/final.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR) SOURCE_STAGE=vt_swap)

# GDS with the routed tile
# The tiles' cells come from the tile's own GDS, and the technology file lists the tile's LEF after the cells'.
# $(1) folder of the top's final DEF
define top_gds
	@echo "== rems_trig: GDS of $(1)"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --lef-files $(TILE_LEFS) $(TOP_VIEW_DIR)/rems_tile.lef --reference-dir $(1)
	$(TIMED) klayout -zz -rd design_name=rems_trig -rd in_def=$(1)/final.def -rd in_files="$(TILE_GDS) $(TILE)/final.gds" \
	  -rd seal_file= -rd out_file=$(1)/final.gds -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(1)/gds.log || true
	@tail -1 $(1)/gds.log
endef

$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds
	$(call top_gds,$(TOP))

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-global-route top-route top-eco top-vt-swap top-final top-gds top-early ci-early-top
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/placed.odb
top-cts: $(TOP)/cts.odb $(TOP)/cts_timing.rpt
top-global-route: $(TOP)/global_route.odb $(TOP)/global_route_timing.rpt
top-route: $(TOP)/route.odb
top-eco: $(TOP)/eco.odb
top-vt-swap: $(TOP)/vt_swap.odb
top-final: $(TOP)/final.odb $(TOP)/final_timing.rpt
top-gds: $(TOP)/final.gds

# Judge the top's constraints on its placed database
top-early: $(TOP)/placed.odb
	signoff run signoff/rems_trig.toml --early $(TOP)/placed.odb -D tile_views=$(TOP_VIEW_DIR) -D tile_lef=$(TOP)/route_lef/rems_tile_route.lef -j $(THREADS) --out build/signoff/rems_trig.early

# Judge the top's constraints on its netlist, as CI does
# The tile's views come from its placed database, so that paths into and out of the tiles are judged too.
ci-early-top: $(TOP)/synth.v $(PLACED_VIEWS)/rems_tile_tt.lib
	@echo "== rems_trig: early sign-off on the netlist"
	signoff run signoff/rems_trig.toml --early $(TOP)/synth.v -D tile_views=$(PLACED_VIEWS) -D tile_lef=$(PLACED_VIEWS)/rems_tile.lef -j $(CI_CORES) --out build/signoff/ci/rems_trig.early

# Report a stage of the top
# The final report adds the typical corner, since the port registers' target holds at every corner; the tile's
# typical view is written for power already.
TOP_REPORTS := placed cts global_route final
$(TOP)/%_timing.rpt: $(TOP)/%.odb flow/scripts/report_top.tcl flow/scripts/path_budget.tcl flow/scripts/clock_balance_top.tcl \
	  $(TOP_VIEW_DIR)/rems_tile_tt.lib
	$(call openroad_stage,rems_trig,flow/scripts/report_top.tcl,$@,TILE_VIEW_DIR=$(TOP_VIEW_DIR) STAGE=$* CORNERS="$(if $(filter final,$*),ss tt ff,ss ff)")
	@grep '^top' $@

.PHONY: top-report top-signoff
top-report: $(TOP)/placed_timing.rpt

# Judge the routed top
top-signoff: $(TOP)/final.odb $(TOP)/final.gds
	signoff run signoff/rems_trig.toml -D tile_views=$(TOP_VIEW_DIR) -j $(THREADS) --out build/signoff/rems_trig

# Report the registered strobes and the units' reset registers
# The stage is read as it stands and never built here, so that a copied database can be reported too.
# STROBE_PARASITICS replaces the stage's own estimate (placement, global_routing or extracted).
STROBE_STAGE ?= final
STROBE_PARASITICS ?=
STROBE_REPORT := $(TOP)/$(STROBE_STAGE)_strobes.rpt
STROBE_SESSION = LEVEL=rems_trig TILE_VIEW_DIR=$(TOP_VIEW_DIR) STAGE=$(STROBE_STAGE) PARASITICS=$(STROBE_PARASITICS)

.PHONY: strobe-report strobe-report-fault
strobe-report:
	@echo "== rems_trig: strobe report on $(STROBE_STAGE)"
	$(STROBE_SESSION) $(TIMED) $(OPENROAD) flow/scripts/report_strobes.tcl > $(STROBE_REPORT) 2>&1 \
	  || { tail -n 20 $(STROBE_REPORT); exit 1; }
	@grep '^strobe' $(STROBE_REPORT)

# Check that the strobe report rejects a register that does not exist and a group without a path
# Each bad input is a copy of the script with the disarm group's end register replaced.
# $(1) case, $(2) replacement, $(3) expected error
STROBE_FAULT := $(TOP)/strobe_fault
define strobe_fault
	sed 's|{u_pattern_trigger/armed\$$\*}|{$(2)}|' flow/scripts/report_strobes.tcl > $(STROBE_FAULT)/$(1).tcl
	@! cmp -s flow/scripts/report_strobes.tcl $(STROBE_FAULT)/$(1).tcl || { echo "strobe-report-fault: the disarm group was not found"; exit 1; }
	@if $(STROBE_SESSION) $(OPENROAD) $(STROBE_FAULT)/$(1).tcl > $(STROBE_FAULT)/$(1).log 2>&1; then \
	  grep '^strobe' $(STROBE_FAULT)/$(1).log; echo "the strobe report passed the $(1) case"; exit 1; fi
	@grep -E '$(3)' $(STROBE_FAULT)/$(1).log \
	  || { tail -n 20 $(STROBE_FAULT)/$(1).log; echo "the strobe report failed the $(1) case for another reason"; exit 1; }
endef

strobe-report-fault:
	@mkdir -p $(STROBE_FAULT)
	@echo "== strobe report with a register that does not exist"
	$(call strobe_fault,missing,u_pattern_trigger/disarmed$$*,no cell of the .* database matches: u_pattern_trigger/disarmed)
	@echo "== strobe report with a group that has no path"
	$(call strobe_fault,unconnected,u_lms_update/local_rst$$*,strobe disarm: no max path)
	@echo "strobe-report-fault: both bad inputs were rejected as expected"
