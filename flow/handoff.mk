# Hand-off views

# HANDOFF_BUILD names the build whose final databases are handed over, and HANDOFF_OUT the folder written.
# With another build than the default one, its files are only read.
HANDOFF_BUILD ?= build
HANDOFF_OUT ?= build/handoff
HANDOFF_WORK := $(HANDOFF_OUT)/work
HANDOFF_SCRIPTS := flow/scripts/abstract.tcl flow/scripts/timing_model.tcl flow/scripts/handoff.tcl flow/scripts/handoff_figures.tcl
HANDOFF_CHECKS := flow/scripts/check_handoff.tcl flow/scripts/check_handoff.py flow/scripts/handoff_figures.tcl

# Files handed over for a level
# $(1) level, $(2) folder of the hand-off (the level unless given)
handoff_files = $(addprefix $(HANDOFF_OUT)/$(or $(2),$(1))/$(1),.odb .gds .lef _ss.lib _ff.lib .v .pg.v _ss.spef _ff.spef _func.sdc _shift.sdc)

# Write every view of one level from its final database
# $(1) level, $(2) more environment of its sessions. The work folder holds a link to the copied database, the
# extracted SPEF, the constraints of the timing models and the logs. Each timing model has a session of its own
# with one corner, and its SDC leaves out the port drivers, which would enter every arc of the model.
define handoff_level
$(call handoff_views,$(1),$(2),$(HANDOFF_BUILD)/$(1)/final.odb,$(HANDOFF_BUILD)/$(1)/final.gds,$(HANDOFF_OUT)/$(1),$(HANDOFF_WORK)/$(1))
endef

# $(3) database, $(4) GDS, $(5) folder of the views, $(6) work folder
define handoff_views
	@echo "== $(1): hand-off views of $(3)"
	rm -rf $(5) $(6)
	@mkdir -p $(5) $(6)/views
	cp $(3) $(5)/$(1).odb
	cp $(4) $(5)/$(1).gds
	ln -s $(abspath $(5)/$(1).odb) $(6)/final.odb
	for sdc in $(wildcard flow/constraints/$(1)_func.sdc flow/constraints/$(1)_common.sdc); do \
	  sed '/set_driving_cell/d' $$sdc > $(6)/views/$$(basename $$sdc); \
	done
	$(call openroad_stage,$(1),flow/scripts/abstract.tcl,$(6)/abstract.log,STAGE_DIR=$(6) $(2))
	mv $(6)/views/$(1).lef $(5)/
	$(call openroad_stage,$(1),flow/scripts/timing_model.tcl,$(6)/timing_model_ss.log,STAGE_DIR=$(6) CORNERS=ss $(2))
	mv $(6)/views/$(1)_ss.lib $(5)/
	mv $(6)/final.spef $(5)/$(1)_ss.spef
	$(call openroad_stage,$(1),flow/scripts/timing_model.tcl,$(6)/timing_model_ff.log,STAGE_DIR=$(6) CORNERS=ff $(2))
	mv $(6)/views/$(1)_ff.lib $(5)/
	mv $(6)/final.spef $(5)/$(1)_ff.spef
	$(call openroad_stage,$(1),flow/scripts/handoff.tcl,$(6)/func.log,STAGE_DIR=$(6) HANDOFF_DIR=$(5) MODE=func $(2))
	$(call openroad_stage,$(1),flow/scripts/handoff.tcl,$(6)/shift.log,STAGE_DIR=$(6) HANDOFF_DIR=$(5) MODE=shift $(2))
	rm $(6)/final.spef
endef

# Check the views of one level
# $(1) level, $(2) folder of the views, $(3) log folder, $(4) more environment, $(5) folder of the figures that the
# views were written with (the level's work folder unless given). Every file must be there and not empty, and each
# must read back. The netlist, SPEF and SDC must give the timing figures that the final database gave with the
# flow's constraints.
define handoff_check
	@echo "== $(1): check of the hand-off views in $(2)"
	@mkdir -p $(3)
	$(4) $(PYTHON_EXE) flow/scripts/check_handoff.py $(1) $(2) 2>&1 | tee $(3)/check_files.log
	@for mode in views func shift; do \
	  LEVEL=$(1) HANDOFF_DIR=$(2) FIGURES_DIR=$(or $(5),$(HANDOFF_WORK)/$(1)) MODE=$$mode $(4) $(TIMED) $(OPENROAD) flow/scripts/check_handoff.tcl > $(3)/check_$$mode.log 2>&1 \
	    || { grep -E '^(check|FAIL)|Error' $(3)/check_$$mode.log; echo "check: FAIL $(1) $$mode, log in $(3)/check_$$mode.log"; exit 1; }; \
	  grep -E '^check' $(3)/check_$$mode.log; tail -1 $(3)/check_$$mode.log; \
	done
endef

# Tile
$(HANDOFF_WORK)/rems_tile.sum: $(HANDOFF_BUILD)/rems_tile/final.odb $(HANDOFF_BUILD)/rems_tile/final.gds FORCE
	$(call stamp,$@,$(HANDOFF_BUILD)/rems_tile/final.odb $(HANDOFF_BUILD)/rems_tile/final.gds $(TILE_SHARED) \
	  flow/constraints/rems_tile_shift.sdc $(HANDOFF_SCRIPTS))
$(call handoff_files,rems_tile) &: $(HANDOFF_WORK)/rems_tile.sum
	$(call handoff_level,rems_tile)

# Compare the tile's views with those of the top's layout
# The folder follows TOP_TILE_VIEWS, so a top laid out on the placed tile's views fails the comparison.
$(HANDOFF_WORK)/rems_tile.check: $(call handoff_files,rems_tile) $(HANDOFF_CHECKS)
	$(call handoff_check,rems_tile,$(HANDOFF_OUT)/rems_tile,$(HANDOFF_WORK)/rems_tile,LAYOUT_VIEW_DIR=$(HANDOFF_BUILD)/rems_tile/$(notdir $(TOP_VIEW_DIR)))
	@touch $@

# Top, linked to the tile's views of this hand-off at each corner
HANDOFF_TILE_LIBS := $(HANDOFF_OUT)/rems_tile/rems_tile_ss.lib $(HANDOFF_OUT)/rems_tile/rems_tile_ff.lib
$(HANDOFF_WORK)/rems_trig.sum: $(HANDOFF_BUILD)/rems_trig/final.odb $(HANDOFF_BUILD)/rems_trig/final.gds $(HANDOFF_TILE_LIBS) FORCE
	$(call stamp,$@,$(HANDOFF_BUILD)/rems_trig/final.odb $(HANDOFF_BUILD)/rems_trig/final.gds $(HANDOFF_TILE_LIBS) \
	  $(TOP_STAGES) $(HANDOFF_SCRIPTS))
$(call handoff_files,rems_trig) &: $(HANDOFF_WORK)/rems_trig.sum
	$(call handoff_level,rems_trig,TILE_VIEW_DIR=$(HANDOFF_OUT)/rems_tile)

$(HANDOFF_WORK)/rems_trig.check: $(call handoff_files,rems_trig) $(HANDOFF_WORK)/rems_tile.check $(HANDOFF_CHECKS)
	$(call handoff_check,rems_trig,$(HANDOFF_OUT)/rems_trig,$(HANDOFF_WORK)/rems_trig,TILE_VIEW_DIR=$(HANDOFF_OUT)/rems_tile)
	@touch $@

.PHONY: handoff handoff-fault
handoff: $(HANDOFF_WORK)/rems_tile.check $(HANDOFF_WORK)/rems_trig.check
	@echo "handoff: every view of both levels written and read back"
	@du -b $(call handoff_files,rems_tile) $(call handoff_files,rems_trig) | awk '{printf "handoff: %12d  %s\n", $$1, $$2}'

# Check that the hand-off check rejects bad views
# Four copies of the tile's views: one with an empty Liberty file, one with its LEF cut short, one whose FF model
# is the SS model, as a session with both corners would write it, and one whose SPEF lacks a net.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault
HANDOFF_FAULT_CASES := empty_lib short_lef slow_ff cut_spef
handoff-fault: $(HANDOFF_WORK)/rems_tile.check
	rm -rf $(HANDOFF_FAULT)
	@for case in $(HANDOFF_FAULT_CASES); do \
	  mkdir -p $(HANDOFF_FAULT)/$$case && cp $(call handoff_files,rems_tile) $(HANDOFF_FAULT)/$$case/; \
	done
	: > $(HANDOFF_FAULT)/empty_lib/rems_tile_ff.lib
	head -c 20000 $(HANDOFF_OUT)/rems_tile/rems_tile.lef > $(HANDOFF_FAULT)/short_lef/rems_tile.lef
	sed 's/library (rems_tile_ss)/library (rems_tile_ff)/' $(HANDOFF_OUT)/rems_tile/rems_tile_ss.lib > $(HANDOFF_FAULT)/slow_ff/rems_tile_ff.lib
	for corner in ss ff; do \
	  GOOD_SPEF=$(HANDOFF_OUT)/rems_tile/rems_tile_$$corner.spef BAD_SPEF=$(HANDOFF_FAULT)/cut_spef/rems_tile_$$corner.spef \
	    tclsh tests/cases/spef_without_net.tcl; \
	done
	@for case in empty_lib:'rems_tile_ff.lib is empty' short_lef:'holds no whole macro' slow_ff:'not faster at FF' \
	  cut_spef:'have no parasitics in the SPEF'; do \
	  name=$${case%%:*}; expect=$${case#*:}; \
	  echo "== hand-off check on the copy $$name"; \
	  if $(MAKE) --no-print-directory handoff-check-copy COPY=$$name > $(HANDOFF_FAULT)/$$name.log 2>&1; then \
	    cat $(HANDOFF_FAULT)/$$name.log; echo "handoff-fault: the check passed the copy $$name"; exit 1; fi; \
	  grep -E '^(FAIL|check: FAIL)' $(HANDOFF_FAULT)/$$name.log | head -3; \
	  grep -q "$$expect" $(HANDOFF_FAULT)/$$name.log \
	    || { tail -20 $(HANDOFF_FAULT)/$$name.log; echo "handoff-fault: the copy $$name failed for another reason"; exit 1; }; \
	done
	@echo "handoff-fault: all $(words $(HANDOFF_FAULT_CASES)) bad copies were rejected as expected"

.PHONY: handoff-check-copy
handoff-check-copy:
	$(call handoff_check,rems_tile,$(HANDOFF_FAULT)/$(COPY),$(HANDOFF_FAULT)/$(COPY)/logs,)
