# Release 1.5: trigger holdoff as a functional ECO on release 1.4's routed top

ECO := build/rems_trig_eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/holdoff_rtl.patch eco/holdoff_bench.patch

# Copy the frozen RTL and bench and apply the ECO's patches
# The copy is made again whenever a patch or a frozen file changes in content.
$(ECO_SRC)/patch.sum: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(wildcard rtl/*.sv) $(wildcard tb/*.sv))
$(ECO_SRC)/done: $(ECO_SRC)/patch.sum
	@echo "== rems_trig_eco: patched sources"
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

.PHONY: eco-src
eco-src: $(ECO_SRC)/done

# Synthesize the patched RTL with release 1.4's settings
# Only the file list differs from the top's synthesis, so the netlist is release 1.4's wherever the patch does not
# reach. It is the ECO's files.synth.
ECO_RTL = $(ECO_SRC)/rtl/rems_pkg.sv $(filter-out $(ECO_SRC)/rtl/rems_pkg.sv,$(wildcard $(ECO_SRC)/rtl/*.sv))

$(ECO)/synth.sum: $(ECO_SRC)/done FORCE
	$(call stamp,$@,$(ECO_RTL) flow/rems_trig/config.mk flow/rems_trig/synth_canonicalize.tcl flow/constraints/rems_trig_func.sdc flow/constraints/rems_trig_common.sdc,$(FFE_TAPS) $(TILE_DONT_USE))
$(ECO)/synth.v: $(ECO)/synth.sum
	@echo "== rems_trig_eco: synthesis of the patched RTL at $(FFE_TAPS) taps, tiles as black boxes"
	$(call top_synth,$(ECO),VERILOG_FILES="$(ECO_RTL)")

.PHONY: eco-synth
eco-synth: $(ECO)/synth.v

# Own checks of the ECO top
# The ECO's database and its sign-off output take the place of release 1.4's top, and the tile's inputs stay as
# they are. Every check writes to a folder of its own, so release 1.4's results stay.
ECO_DATABASE ?= $(ECO)/final.odb
ECO_GDS ?= $(dir $(ECO_DATABASE))final.gds
ECO_SIGNOFF ?= build/signoff/rems_trig_eco
ECO_CHECKS ?= $(CHECKS_OUT)/rems_trig_eco
ECO_LEVEL_INPUTS = TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v TOP_DATABASE=$(ECO_SIGNOFF)/layout/final.odb \
	TOP_PARASITICS=$(ECO_SIGNOFF)/parasitics TILE_NETLIST=$(TILE_NETLIST) TILE_DATABASE=$(TILE_DATABASE) \
	TILE_PARASITICS=$(TILE_PARASITICS)

# Stop when an input is missing
# $(1) target, $(2) files
define require_files
	@missing=0; for file in $(2); do [ -f $$file ] || { echo "$(1): $$file missing"; missing=1; }; done; \
	  [ $$missing -eq 0 ] || { echo "$(1): FAIL, inputs missing"; exit 1; }
endef

.PHONY: eco-four-state eco-flat-timing eco-coupling-bound eco-design-figures eco-scan-shift-top eco-floorplan-final eco-handoff

# Simulate the patched RTL in four states
# The ECO's design file lists the patched copy, so a file that a patch adds is compiled too.
eco-four-state: $(ECO_SRC)/done
	@echo "== rems_trig_eco: four-state simulation of the files in eco/design.json"
	FOUR_STATE_DESIGN=eco/design.json FOUR_STATE_OUT=$(ECO_CHECKS)/four_state tests/four_state.sh $(ECO_SRC)/rtl

# Time the tile and the ECO top flat, both modes at SS and FF
eco-flat-timing:
	@echo "== rems_trig_eco: flat timing of $(ECO_SIGNOFF) with $(TILE_NETLIST)"
	$(ECO_LEVEL_INPUTS) FLAT_JOBS=$(FLAT_JOBS) FLAT_OUT=$(ECO_CHECKS)/flat_timing tests/flat_timing.sh

# Time the tile with the ECO top's M6 crossings added to its M5 nets
eco-coupling-bound:
	@echo "== rems_trig_eco: coupling bound of $(ECO_SIGNOFF)/layout/final.odb over $(TILE_DATABASE)"
	$(ECO_LEVEL_INPUTS) COUPLING_JOBS=$(COUPLING_JOBS) COUPLING_OUT=$(ECO_CHECKS)/coupling_bound tests/coupling_bound.sh

# Measure SLVT share, utilization, insertion delay and skew with the ECO top
eco-design-figures:
	@echo "== rems_trig_eco: design figures of $(ECO_SIGNOFF) with $(TILE_DATABASE)"
	$(ECO_LEVEL_INPUTS) TILE_VIEW_DIR=$(TOP_VIEW_DIR) FIGURE_OUT=$(ECO_CHECKS)/design_figures tests/design_figures.sh

# Shift through every chain of the ECO top and its tiles
# The tracer counts each chain's flip-flops in the netlist, so the ECO's longer chains 12 and 14 need no setting.
eco-scan-shift-top:
	@echo "== rems_trig_eco: scan shift of $(ECO_DATABASE) with $(SCAN_TILE_ODB)"
	$(call require_files,eco-scan-shift-top,$(ECO_DATABASE) $(SCAN_TILE_ODB))
	$(call write_netlist_to,$(SCAN_TILE_ODB),$(ECO_CHECKS)/netlists/rems_tile)
	$(call write_netlist_to,$(ECO_DATABASE),$(ECO_CHECKS)/netlists/rems_trig)
	SCAN_SHIFT_OUT=$(ECO_CHECKS)/scan_shift tests/scan_shift.sh $(ECO_CHECKS)/netlists/rems_trig.v rems_trig \
	  $(ECO_CHECKS)/netlists/rems_tile.v

# Hold the ECO's final database to the top's floorplan and scan targets
eco-floorplan-final:
	@echo "== rems_trig_eco: floorplan and scan targets of $(ECO_DATABASE)"
	$(call require_files,eco-floorplan-final,$(ECO_DATABASE))
	@mkdir -p $(ECO_CHECKS)
	LEVEL=rems_trig ODB=$(ECO_DATABASE) $(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_CHECKS)/floorplan_rems_trig.log | grep -E '^(pass|FAIL|check|  )'

# Hand-off views of release 1.5
# The folder carries the release, and each file keeps the name of the cell that it describes (rems_trig), as the
# hand-off check requires. The tile is release 1.4's, so the top links to the tile's views of this hand-off.
ECO_HANDOFF := rems_trig_1_5
ECO_HANDOFF_FILES := $(call handoff_files,rems_trig,$(ECO_HANDOFF))
ECO_HANDOFF_WORK := $(HANDOFF_WORK)/$(ECO_HANDOFF)
ECO_HANDOFF_TILE := TILE_VIEW_DIR=$(HANDOFF_OUT)/rems_tile

$(ECO_HANDOFF_WORK).sum: $(ECO_DATABASE) $(ECO_GDS) $(HANDOFF_TILE_LIBS) FORCE
	$(call stamp,$@,$(ECO_DATABASE) $(ECO_GDS) $(HANDOFF_TILE_LIBS) $(TOP_STAGES) $(HANDOFF_SCRIPTS))
$(ECO_HANDOFF_FILES) &: $(ECO_HANDOFF_WORK).sum
	$(call handoff_views,rems_trig,$(ECO_HANDOFF_TILE),$(ECO_DATABASE),$(ECO_GDS),$(HANDOFF_OUT)/$(ECO_HANDOFF),$(ECO_HANDOFF_WORK))

$(ECO_HANDOFF_WORK).check: $(ECO_HANDOFF_FILES) $(HANDOFF_WORK)/rems_tile.check $(HANDOFF_CHECKS)
	$(call handoff_check,rems_trig,$(HANDOFF_OUT)/$(ECO_HANDOFF),$(ECO_HANDOFF_WORK),$(ECO_HANDOFF_TILE),$(ECO_HANDOFF_WORK))
	@touch $@

# Write and read back every view of the ECO top
# make handoff writes them too, beside release 1.4's.
handoff: $(ECO_HANDOFF_WORK).check
eco-handoff: $(ECO_HANDOFF_WORK).check
	@echo "eco-handoff: every view of $(ECO_HANDOFF) written and read back"
	@du -b $(ECO_HANDOFF_FILES) | awk '{printf "eco-handoff: %12d  %s\n", $$1, $$2}'

# Plan the cone copy
# Both netlists are dumped, every endpoint of the patched synthesis is compared with the start's, and the
# changed and new endpoints' cones are copied down to the start nets that ABC proves equal.
ECO_START := $(TOP)/final.odb
ECO_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib* $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*
$(ECO)/plan.sum: $(ECO)/synth.v $(ECO_START) FORCE
	$(call stamp,$@,$(ECO)/synth.v $(TOP)/final.def $(TOP_VIEWS) flow/scripts/eco_dump.tcl flow/scripts/eco_cones.py \
	  flow/scripts/openroad_session.sh)
$(ECO)/edits.txt: $(ECO)/plan.sum
	@echo "== rems_trig_eco: cone plan"
	@mkdir -p $(ECO)/cones
	DUMP_VERILOG=$(ECO)/synth.v DUMP_TILE_LEF=$(TOP_VIEW_DIR)/rems_tile.lef DUMP_OUT=$(ECO)/cones/synth.txt \
	  $(OPENROAD) flow/scripts/eco_dump.tcl > $(ECO)/cones/synth_dump.log 2>&1 || { tail -5 $(ECO)/cones/synth_dump.log; exit 1; }
	DUMP_ODB=$(ECO_START) DUMP_OUT=$(ECO)/cones/start.txt \
	  $(OPENROAD) flow/scripts/eco_dump.tcl > $(ECO)/cones/start_dump.log 2>&1 || { tail -5 $(ECO)/cones/start_dump.log; exit 1; }
	python3 flow/scripts/eco_cones.py --start $(ECO)/cones/start.txt --synth $(ECO)/cones/synth.txt \
	  --liberty $(ECO_LIBERTY) --plan $(ECO)/cones/plan.json --edits $@.new > $(ECO)/cones/plan.log 2>&1 \
	  || { tail -5 $(ECO)/cones/plan.log; exit 1; }
	@grep -v 'eco cones: changed' $(ECO)/cones/plan.log
	mv $@.new $@

# Apply the plan to release 1.4's final top, repair and route the changed nets
# The start's parasitics come from a session of their own, and the incremental route reads the start's DEF
# under the route stage's name.
$(ECO)/eco.sum: $(ECO)/edits.txt FORCE
	$(call stamp,$@,$(ECO)/edits.txt $(ECO_START) $(TOP)/final.def $(TOP_VIEWS) $(TOP_STAGES) flow/scripts/eco_holdoff.tcl \
	  flow/scripts/eco_extract.tcl flow/scripts/eco_route.tcl flow/scripts/repair_top.tcl)
$(ECO)/eco.odb: $(ECO)/eco.sum
	cp $(TOP)/final.def $(ECO)/route.def
	$(call openroad_stage,rems_trig,flow/scripts/eco_extract.tcl,$(ECO)/extract.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR) ECO_START=$(ECO_START))
	$(call openroad_stage,rems_trig,flow/scripts/eco_holdoff.tcl,$(ECO)/eco.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR) ECO_START=$(ECO_START) ECO_EDITS=$(ECO)/edits.txt ROUTE_THREADS=$(ROUTE_THREADS))
	@grep '^eco' $(ECO)/eco.log

# Fill the rows again and write the final database
$(ECO)/final.sum: $(ECO)/eco.odb FORCE
	$(call stamp,$@,$(ECO)/eco.def $(ECO)/fillers.txt $(TOP_STAGES) flow/scripts/eco_fill.tcl)
$(ECO)/final.odb $(ECO)/final.def &: $(ECO)/final.sum
	$(call openroad_stage,rems_trig,flow/scripts/eco_fill.tcl,$(ECO)/final.log,TILE_VIEW_DIR=$(TOP_VIEW_DIR))
	@grep '^eco' $(ECO)/final.log

.PHONY: eco-plan eco-final
eco-plan: $(ECO)/edits.txt
eco-final: $(ECO)/final.odb

$(ECO)/final.gds: $(ECO)/final.def $(TILE)/final.gds
	$(call top_gds,$(ECO))

.PHONY: eco-gds
eco-gds: $(ECO)/final.gds

# Report the ECO top's final stage
# The ECO top is its own level in the stage sessions, with the top's settings and constraints, so the top's report
# reads its database.
$(ECO)/final_timing.rpt: $(ECO)/final.odb flow/scripts/report_top.tcl flow/scripts/path_budget.tcl flow/scripts/clock_balance_top.tcl \
	  $(TOP_VIEW_DIR)/rems_tile_tt.lib
	$(call openroad_stage,rems_trig_eco,flow/scripts/report_top.tcl,$@,TILE_VIEW_DIR=$(TOP_VIEW_DIR) STAGE=final CORNERS="ss tt ff")
	@grep '^top' $@

.PHONY: eco-report
eco-report: $(ECO)/final_timing.rpt
