# Rems-TRIG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4

# Every OpenROAD session runs in the fixed context that flow/scripts/openroad_session.sh gives it: OpenMP's thread
# count set to THREADS, no variable but those the scripts read, address randomization off, empty input.
OPENROAD := flow/scripts/openroad_session.sh $(THREADS)
TIMED := /usr/bin/time -f 'elapsed %e s, peak %M kB'

# Stamp a stage's inputs by content
# The stamp is rewritten only when a hash changes, so a stage reruns when its inputs change, not their dates.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

# Run one openroad stage of a level
# $(1) level, $(2) script, $(3) log, $(4) more environment
define openroad_stage
	@echo "== $(1): $(notdir $(2)) $(4)"
	LEVEL=$(1) $(4) $(TIMED) $(OPENROAD) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@tail -1 $(3)
endef

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Tile

TILE := build/rems_tile
TILE_SHARED := flow/scripts/load.tcl flow/rems_tile/settings.tcl flow/constraints/rems_tile_func.sdc \
	flow/scripts/openroad_session.sh
include flow/rems_tile/rtl.mk

# Synthesis in ORFS
# Yosys maps flip-flops to DFFHQx4, which has no scan twin, and the platform overwrites this list, so it is given here.
# SLVT is left out of the mapping, because ABC spends it on a third of the cells where it costs no area. Timing
# repair after placement takes SLVT only on the paths that need it, within the leakage budget.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/rems_tile/config.mk WORK_HOME=$(TILE)/orfs \
	FLOW_VARIANT=taps$(1) FFE_TAPS=$(1) \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(TILE_DONT_USE)"
TILE_ORFS_RESULTS = $(TILE)/orfs/results/asap7/rems_tile/taps$(1)

$(TILE)/synth.sum: FORCE
	$(call stamp,$@,$(TILE_RTL) flow/rems_tile/config.mk flow/rems_tile/rtl.mk flow/constraints/rems_tile_func.sdc,$(FFE_TAPS) $(TILE_DONT_USE))

$(TILE)/synth.odb: $(TILE)/synth.sum
	@echo "== rems_tile: synthesis at $(FFE_TAPS) taps"
	rm -rf $(call TILE_ORFS_RESULTS,$(FFE_TAPS))
	$(TIMED) $(call TILE_ORFS,$(FFE_TAPS)) synth > $(TILE)/synth.log 2>&1 || { tail -20 $(TILE)/synth.log; exit 1; }
	@tail -1 $(TILE)/synth.log
	cp $(call TILE_ORFS_RESULTS,$(FFE_TAPS))/1_2_yosys.v $(TILE)/synth.v
	cp $(call TILE_ORFS_RESULTS,$(FFE_TAPS))/1_synth.odb $@

# Synthesis at each legal tap count, for the choice of FFE_TAPS
.PHONY: tile-taps
tile-taps:
	@for taps in 4 5 6; do \
	  echo "== rems_tile: synthesis at $$taps taps"; \
	  rm -rf $(call TILE_ORFS_RESULTS,$$taps); \
	  $(call TILE_ORFS,$$taps) synth > $(TILE)/synth_taps$$taps.log 2>&1 & \
	done; wait
	@for taps in 4 5 6; do \
	  ODB=$(call TILE_ORFS_RESULTS,$$taps)/1_synth.odb $(OPENROAD) flow/scripts/report_synth.tcl 2>&1 | grep '^synth'; \
	done

# Own stages
$(TILE)/floorplan.sum: $(TILE)/synth.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/floorplan_tile.tcl)
$(TILE)/floorplan.odb: $(TILE)/floorplan.sum
	$(call openroad_stage,rems_tile,flow/scripts/floorplan_tile.tcl,$(TILE)/floorplan.log)

$(TILE)/pdn.sum: $(TILE)/floorplan.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/pdn_tile.tcl flow/scripts/tile_grid.tcl)
$(TILE)/pdn.odb: $(TILE)/pdn.sum
	$(call openroad_stage,rems_tile,flow/scripts/pdn_tile.tcl,$(TILE)/pdn.log)

$(TILE)/scan.sum: $(TILE)/pdn.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/scan_swap.tcl)
$(TILE)/scan.odb: $(TILE)/scan.sum
	$(call openroad_stage,rems_tile,flow/scripts/scan_swap.tcl,$(TILE)/scan.log)

$(TILE)/global_place.sum: $(TILE)/scan.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl)
$(TILE)/global_place.odb: $(TILE)/global_place.sum
	$(call openroad_stage,rems_tile,flow/scripts/global_place.tcl,$(TILE)/global_place.log)

$(TILE)/placed.sum: $(TILE)/global_place.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/detail_place.tcl flow/scripts/vt_recover.tcl)
$(TILE)/placed.odb: $(TILE)/placed.sum
	$(call openroad_stage,rems_tile,flow/scripts/detail_place.tcl,$(TILE)/placed.log)

$(TILE)/grid.sum: $(TILE)/placed.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/grid.tcl flow/scripts/tile_grid.tcl)
$(TILE)/grid.odb: $(TILE)/grid.sum
	$(call openroad_stage,rems_tile,flow/scripts/grid.tcl,$(TILE)/grid.log)

$(TILE)/cts.sum: $(TILE)/grid.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/clock_tree.tcl flow/scripts/vt_recover.tcl)
$(TILE)/cts.odb: $(TILE)/cts.sum
	$(call openroad_stage,rems_tile,flow/scripts/clock_tree.tcl,$(TILE)/cts.log)

$(TILE)/global_route.sum: $(TILE)/cts.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/global_route.tcl flow/scripts/vt_recover.tcl)
$(TILE)/global_route.odb: $(TILE)/global_route.sum
	$(call openroad_stage,rems_tile,flow/scripts/global_route.tcl,$(TILE)/global_route.log)

# Detailed route
ROUTE_THREADS ?= 8
$(TILE)/route.sum: $(TILE)/global_route.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/detail_route.tcl)
$(TILE)/route.odb: $(TILE)/route.sum
	$(call openroad_stage,rems_tile,flow/scripts/detail_route.tcl,$(TILE)/route.log,ROUTE_THREADS=$(ROUTE_THREADS))

# Repair of the last misses on the routed database
$(TILE)/eco.sum: $(TILE)/route.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/eco.tcl flow/scripts/vt_speed_up.tcl)
$(TILE)/eco.odb: $(TILE)/eco.sum
	$(call openroad_stage,rems_tile,flow/scripts/eco.tcl,$(TILE)/eco.log,ROUTE_THREADS=$(ROUTE_THREADS))
	@grep '^eco' $(TILE)/eco.log

# Setup repair by Vt on the rerouted database
$(TILE)/vt_swap.sum: $(TILE)/eco.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/vt_swap.tcl flow/scripts/vt_apply.tcl flow/scripts/vt_speed_up.tcl flow/scripts/vt_recover.tcl)
$(TILE)/vt_swap.odb: $(TILE)/vt_swap.sum
	$(call openroad_stage,rems_tile,flow/scripts/vt_swap.tcl,$(TILE)/vt_swap.log)
	@grep '^vt_swap' $(TILE)/vt_swap.log
	$(call openroad_stage,rems_tile,flow/scripts/vt_apply.tcl,$(TILE)/vt_apply.log)
	@grep '^vt_apply' $(TILE)/vt_apply.log

# Fill and final database
$(TILE)/final.sum: $(TILE)/vt_swap.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/finish.tcl)
$(TILE)/final.odb $(TILE)/final.def &: $(TILE)/final.sum
	$(call openroad_stage,rems_tile,flow/scripts/finish.tcl,$(TILE)/final.log,SOURCE_STAGE=vt_swap)

# GDS
# KLayout reads the cells' LEFs from the technology file relative to the DEF's folder, and streamed from elsewhere
# the GDS loses its vias with only a warning, so the technology file is written next to the DEF.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TILE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TILE_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TILE)/final.gds: $(TILE)/final.def
	@echo "== rems_tile: GDS"
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(TILE)/klayout.lyt --lef-files $(TILE_LEFS) --reference-dir $(TILE)
	$(TIMED) klayout -zz -rd design_name=rems_tile -rd in_def=$(TILE)/final.def -rd in_files="$(TILE_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/gds.log 2>&1 || { tail -20 $(TILE)/gds.log; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(TILE)/gds.log || true
	@tail -1 $(TILE)/gds.log

# Stage reports
TILE_REPORTS := placed cts global_route route final

.PRECIOUS: $(TILE)/%_timing.sum
$(TILE)/%_timing.sum: $(TILE)/%.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/report_tile.tcl flow/scripts/vt_recover.tcl flow/scripts/path_budget.tcl)
$(TILE)/%_timing.rpt: $(TILE)/%_timing.sum
	$(call openroad_stage,rems_tile,flow/scripts/report_tile.tcl,$@,STAGE=$*)
	@grep '^tile' $@

# Static IR drop of a stage at the typical corner
$(TILE)/%_ir.rpt: $(TILE)/%.odb flow/scripts/report_ir.tcl
	$(call openroad_stage,rems_tile,flow/scripts/report_ir.tcl,$@,STAGE=$* CORNERS=tt)
	@grep -E '^ir|Percentage drop' $@

# SLVT share of every stage
TILE_STAGES := synth floorplan pdn scan global_place placed grid cts global_route route eco vt_swap final
.PHONY: tile-vt
tile-vt:
	LEVEL=rems_tile STAGES="$(TILE_STAGES)" $(OPENROAD) flow/scripts/vt_share.tcl 2>&1 | grep '^vt'

# Abstract and timing views of the routed tile
# Each corner has a session of its own, and the SDC leaves out the port drivers, which would enter every arc of the model.
TILE_VIEWS := $(TILE)/views/rems_tile.lef $(TILE)/views/rems_tile_ss.lib $(TILE)/views/rems_tile_ff.lib

$(TILE)/views.sum: $(TILE)/final.odb FORCE
	$(call stamp,$@,$< $(TILE_SHARED) flow/scripts/abstract.tcl flow/scripts/timing_model.tcl)
$(TILE_VIEWS) &: $(TILE)/views.sum
	@mkdir -p $(TILE)/views
	sed '/set_driving_cell/d' flow/constraints/rems_tile_func.sdc > $(TILE)/views/rems_tile_func.sdc
	$(call openroad_stage,rems_tile,flow/scripts/abstract.tcl,$(TILE)/views/abstract.log)
	$(call openroad_stage,rems_tile,flow/scripts/timing_model.tcl,$(TILE)/views/timing_model_ss.log,CORNERS=ss)
	$(call openroad_stage,rems_tile,flow/scripts/timing_model.tcl,$(TILE)/views/timing_model_ff.log,CORNERS=ff)

.PHONY: tile-synth tile-floorplan tile-pdn tile-scan tile-place tile-grid tile-cts tile-global-route tile-route tile-eco tile-vt-swap tile-final tile-gds tile-report views
tile-synth: $(TILE)/synth.odb
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-scan: $(TILE)/scan.odb
tile-place: $(TILE)/placed.odb $(TILE)/placed_timing.rpt
tile-grid: $(TILE)/grid.odb
tile-cts: $(TILE)/cts.odb $(TILE)/cts_timing.rpt
tile-global-route: $(TILE)/global_route.odb $(TILE)/global_route_timing.rpt
tile-route: $(TILE)/route.odb $(TILE)/route_timing.rpt
tile-eco: $(TILE)/eco.odb
tile-vt-swap: $(TILE)/vt_swap.odb
tile-final: $(TILE)/final.odb $(TILE)/final_timing.rpt
tile-gds: $(TILE)/final.gds
tile-report: $(foreach stage,$(TILE_REPORTS),$(TILE)/$(stage)_timing.rpt)
views: $(TILE_VIEWS)

# Tile checks for CI, from synthesis through global placement
.PHONY: ci-tile
ci-tile: $(TILE)/global_place.odb
	$(call openroad_stage,rems_tile,flow/scripts/check_ci.tcl,$(TILE)/check_ci.log)
	@grep '^check' $(TILE)/check_ci.log

# Top level and CI
include flow/top.mk
include flow/ci.mk
include tests/checks.mk
include flow/handoff.mk
include flow/signoff.mk
include flow/eco.mk
