# Own checks

CHECKS_OUT := build/checks
SCAN_TILE_ODB ?= build/rems_tile/placed.odb
SCAN_TOP_ODB ?= build/rems_trig/placed.odb

.PHONY: checks four-state four-state-fault scan-shift-tile scan-shift-tile-fault scan-shift-top

checks: four-state scan-shift-tile scan-shift-top

four-state:
	tests/four_state.sh

# Write each netlist from a copy of its database, since the flow may rewrite the database meanwhile.
# $(1) database, $(2) netlist name in the checks' netlist folder
define write_netlist
$(call write_netlist_to,$(1),$(CHECKS_OUT)/netlists/$(2))
endef

# $(1) database, $(2) path of the copy and its netlist, without the extension
define write_netlist_to
	@mkdir -p $(patsubst %/,%,$(dir $(2)))
	cp $(1) $(2).odb
	NETLIST_ODB=$(2).odb NETLIST_VERILOG=$(2).v \
	  openroad -no_init -exit tests/write_netlist.tcl > $(2).log 2>&1 \
	  || { tail -n 5 $(2).log; exit 1; }
endef

scan-shift-tile:
	$(call write_netlist,$(SCAN_TILE_ODB),rems_tile)
	tests/scan_shift.sh $(CHECKS_OUT)/netlists/rems_tile.v rems_tile

# Check that the four-state simulation rejects a copy whose trigger count has no reset
FOUR_STATE_FAULT := $(CHECKS_OUT)/four_state_fault
four-state-fault:
	rm -rf $(FOUR_STATE_FAULT) && mkdir -p $(FOUR_STATE_FAULT) && cp -r rtl $(FOUR_STATE_FAULT)/rtl
	sed -i "/^      trig_count <= '0;/d" $(FOUR_STATE_FAULT)/rtl/pattern_trigger.sv
	@! cmp -s rtl/pattern_trigger.sv $(FOUR_STATE_FAULT)/rtl/pattern_trigger.sv || { echo "four-state-fault: the reset line was not found"; exit 1; }
	@if FOUR_STATE_OUT=$(FOUR_STATE_FAULT)/run tests/four_state.sh $(FOUR_STATE_FAULT)/rtl > $(FOUR_STATE_FAULT)/run.log 2>&1; then \
	  cat $(FOUR_STATE_FAULT)/run.log; echo "the four-state simulation passed a trigger count without reset"; exit 1; fi
	@grep -q 'FOUR-STATE FAIL' $(FOUR_STATE_FAULT)/run.log \
	  || { cat $(FOUR_STATE_FAULT)/run.log; echo "the four-state simulation failed the copy for another reason"; exit 1; }
	@echo "four-state-fault: the copy without the count's reset was rejected as expected"

# Check that the scan shift rejects a tile netlist with one scan input tied low
SCAN_FAULT := $(CHECKS_OUT)/scan_shift_fault
scan-shift-tile-fault:
	$(call write_netlist,$(SCAN_TILE_ODB),rems_tile)
	@mkdir -p $(SCAN_FAULT)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $(CHECKS_OUT)/netlists/rems_tile.v > $(SCAN_FAULT)/rems_tile.v
	@! cmp -s $(CHECKS_OUT)/netlists/rems_tile.v $(SCAN_FAULT)/rems_tile.v || { echo "scan-shift-tile-fault: no scan input found"; exit 1; }
	@if SCAN_SHIFT_OUT=$(SCAN_FAULT)/run tests/scan_shift.sh $(SCAN_FAULT)/rems_tile.v rems_tile > $(SCAN_FAULT)/run.log 2>&1; then \
	  cat $(SCAN_FAULT)/run.log; echo "the scan shift passed a chain with a scan input tied low"; exit 1; fi
	@grep -q 'FAIL' $(SCAN_FAULT)/run.log \
	  || { cat $(SCAN_FAULT)/run.log; echo "the scan shift failed the netlist for another reason"; exit 1; }
	@grep -E 'chain|FAIL' $(SCAN_FAULT)/run.log | tail -n 3
	@echo "scan-shift-tile-fault: the netlist with a tied scan input was rejected as expected"

scan-shift-top:
	$(call write_netlist,$(SCAN_TILE_ODB),rems_tile)
	$(call write_netlist,$(SCAN_TOP_ODB),rems_trig)
	tests/scan_shift.sh $(CHECKS_OUT)/netlists/rems_trig.v rems_trig $(CHECKS_OUT)/netlists/rems_tile.v

# Inputs of the flat timing and the design figures
# Each level's sign-off run writes its final netlist, database and parasitics, which are the defaults.
SIGNOFF_TILE := build/signoff/rems_tile
SIGNOFF_TOP := build/signoff/rems_trig
TILE_NETLIST ?= $(SIGNOFF_TILE)/layout/final.v
TOP_NETLIST ?= $(SIGNOFF_TOP)/layout/final.v
TILE_DATABASE ?= $(SIGNOFF_TILE)/layout/final.odb
TOP_DATABASE ?= $(SIGNOFF_TOP)/layout/final.odb
TILE_PARASITICS ?= $(SIGNOFF_TILE)/parasitics
TOP_PARASITICS ?= $(SIGNOFF_TOP)/parasitics
FLAT_JOBS ?= 2
COUPLING_JOBS ?= 2

.PHONY: flat-timing flat-timing-fault design-figures design-figures-fault floorplan-final-tile floorplan-final-top
.PHONY: coupling-bound coupling-bound-fault

# Time the tile and the top flat, both modes at SS and FF
flat-timing:
	TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) TILE_PARASITICS=$(TILE_PARASITICS) \
	  TOP_PARASITICS=$(TOP_PARASITICS) FLAT_JOBS=$(FLAT_JOBS) tests/flat_timing.sh

# Check that flat timing rejects a missing netlist, a tile SPEF with one net left out and port budgets counted
# from a tile's register
FLAT_FAULT := $(CHECKS_OUT)/flat_timing_fault
flat-timing-fault:
	@mkdir -p $(FLAT_FAULT)/parasitics
	@echo "== flat timing without the tile netlist"
	@if TILE_NETLIST=$(FLAT_FAULT)/missing.v TOP_NETLIST=$(TOP_NETLIST) TILE_PARASITICS=$(TILE_PARASITICS) \
	  TOP_PARASITICS=$(TOP_PARASITICS) FLAT_OUT=$(FLAT_FAULT)/missing tests/flat_timing.sh > $(FLAT_FAULT)/missing.log 2>&1; then \
	  cat $(FLAT_FAULT)/missing.log; echo "flat timing passed without the tile netlist"; exit 1; fi
	grep -E 'missing' $(FLAT_FAULT)/missing.log
	@echo "== flat timing with a tile net left out of the SPEF"
	GOOD_SPEF=$(TILE_PARASITICS)/SS.spef BAD_SPEF=$(FLAT_FAULT)/parasitics/SS.spef tclsh tests/cases/spef_without_net.tcl
	@if TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) TILE_PARASITICS=$(FLAT_FAULT)/parasitics \
	  TOP_PARASITICS=$(TOP_PARASITICS) FLAT_CORNERS=SS FLAT_MODES=func FLAT_OUT=$(FLAT_FAULT)/cut \
	  tests/flat_timing.sh > $(FLAT_FAULT)/cut.log 2>&1; then \
	  cat $(FLAT_FAULT)/cut.log; echo "flat timing passed a tile net without parasitics"; exit 1; fi
	@grep -E 'no parasitics|lack parasitics' $(FLAT_FAULT)/cut.log \
	  || { cat $(FLAT_FAULT)/cut.log; echo "flat timing failed the cut SPEF for another reason"; exit 1; }
	@echo "== flat timing with the port budgets counted from the mean of all registers, the tiles' included"
	rm -rf $(FLAT_FAULT)/constraints && cp -r flow/constraints $(FLAT_FAULT)/constraints
	sed -i 's/\[top_mean_arrival clk\]/[at_mean_arrival clk]/' $(FLAT_FAULT)/constraints/rems_trig_common.sdc
	@! cmp -s flow/constraints/rems_trig_common.sdc $(FLAT_FAULT)/constraints/rems_trig_common.sdc \
	  || { echo "flat-timing-fault: the clock reference was not found"; exit 1; }
	@if TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) TILE_PARASITICS=$(TILE_PARASITICS) \
	  TOP_PARASITICS=$(TOP_PARASITICS) FLAT_CORNERS=FF FLAT_MODES=func FLAT_CONSTRAINTS=$(FLAT_FAULT)/constraints \
	  FLAT_OUT=$(FLAT_FAULT)/reference tests/flat_timing.sh > $(FLAT_FAULT)/reference.log 2>&1; then \
	  cat $(FLAT_FAULT)/reference.log; echo "flat timing passed port budgets counted from a tile register"; exit 1; fi
	@grep -E 'a register inside g_tile' $(FLAT_FAULT)/reference.log \
	  || { cat $(FLAT_FAULT)/reference.log; echo "flat timing failed the reference for another reason"; exit 1; }
	@echo "flat-timing-fault: the three bad inputs were rejected as expected"

# Time the tile with the top's M6 crossings added to its M5 nets
coupling-bound:
	TOP_DATABASE=$(TOP_DATABASE) TILE_DATABASE=$(TILE_DATABASE) TILE_NETLIST=$(TILE_NETLIST) \
	  TILE_PARASITICS=$(TILE_PARASITICS) COUPLING_JOBS=$(COUPLING_JOBS) tests/coupling_bound.sh

# Check that the coupling bound rejects a missing tile database and rules without the M5 and M6 tables
COUPLING_FAULT := $(CHECKS_OUT)/coupling_bound_fault
COUPLING_RULES ?= $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
coupling-bound-fault:
	@mkdir -p $(COUPLING_FAULT)
	@echo "== coupling bound without the tile database"
	@if TOP_DATABASE=$(TOP_DATABASE) TILE_DATABASE=$(COUPLING_FAULT)/missing.odb TILE_NETLIST=$(TILE_NETLIST) \
	  TILE_PARASITICS=$(TILE_PARASITICS) COUPLING_OUT=$(COUPLING_FAULT)/missing tests/coupling_bound.sh > $(COUPLING_FAULT)/missing.log 2>&1; then \
	  cat $(COUPLING_FAULT)/missing.log; echo "the coupling bound passed without the tile database"; exit 1; fi
	grep -E 'missing' $(COUPLING_FAULT)/missing.log
	@echo "== coupling bound with rules that lack the M5 and M6 tables"
	sed '/^Metal 5 UNDER 6$$/,/^END DIST$$/d' $(COUPLING_RULES) > $(COUPLING_FAULT)/rules
	@! cmp -s $(COUPLING_RULES) $(COUPLING_FAULT)/rules || { echo "coupling-bound-fault: the M5 table was not found"; exit 1; }
	@if TOP_DATABASE=$(TOP_DATABASE) TILE_DATABASE=$(TILE_DATABASE) TILE_NETLIST=$(TILE_NETLIST) \
	  TILE_PARASITICS=$(TILE_PARASITICS) COUPLING_RULES=$(COUPLING_FAULT)/rules COUPLING_OUT=$(COUPLING_FAULT)/rules_run \
	  tests/coupling_bound.sh > $(COUPLING_FAULT)/rules.log 2>&1; then \
	  cat $(COUPLING_FAULT)/rules.log; echo "the coupling bound passed without the M5 table"; exit 1; fi
	@grep -E "no table 'Metal 5 UNDER 6'" $(COUPLING_FAULT)/rules.log \
	  || { cat $(COUPLING_FAULT)/rules.log; echo "the coupling bound failed the rules for another reason"; exit 1; }
	@echo "coupling-bound-fault: both bad inputs were rejected as expected"

# Measure SLVT share, utilization, insertion delay and skew of both levels
design-figures:
	TILE_DATABASE=$(TILE_DATABASE) TOP_DATABASE=$(TOP_DATABASE) TILE_PARASITICS=$(TILE_PARASITICS) \
	  TOP_PARASITICS=$(TOP_PARASITICS) TILE_VIEW_DIR=$(TOP_VIEW_DIR) tests/design_figures.sh

# Check that the design figures reject a tile over the SLVT limit and a missing SPEF
FIGURES_FAULT := $(CHECKS_OUT)/design_figures_fault
design-figures-fault:
	@mkdir -p $(FIGURES_FAULT)
	GOOD_ODB=$(TILE_DATABASE) BAD_ODB=$(FIGURES_FAULT)/tile_slvt.odb $(OPENROAD) tests/cases/tile_slvt_over.tcl > $(FIGURES_FAULT)/tile_slvt.log 2>&1 \
	  || { tail -n 5 $(FIGURES_FAULT)/tile_slvt.log; exit 1; }
	@grep '^swapped' $(FIGURES_FAULT)/tile_slvt.log
	@if TILE_DATABASE=$(FIGURES_FAULT)/tile_slvt.odb TOP_DATABASE=$(TOP_DATABASE) TILE_PARASITICS=$(FIGURES_FAULT)/missing \
	  TOP_PARASITICS=$(TOP_PARASITICS) TILE_VIEW_DIR=$(TOP_VIEW_DIR) FIGURE_CORNERS=SS FIGURE_OUT=$(FIGURES_FAULT)/run \
	  tests/design_figures.sh > $(FIGURES_FAULT)/run.log 2>&1; then \
	  cat $(FIGURES_FAULT)/run.log; echo "the design figures passed a tile over the SLVT limit"; exit 1; fi
	@grep -E 'FAIL rems_tile SLVT share' $(FIGURES_FAULT)/run.log && grep -E 'FAIL design SLVT share' $(FIGURES_FAULT)/run.log \
	  && grep -E 'rems_tile SS: FAIL .*missing' $(FIGURES_FAULT)/run.log \
	  || { cat $(FIGURES_FAULT)/run.log; echo "the design figures failed the bad tile for another reason"; exit 1; }
	@echo "design-figures-fault: the bad tile and the missing SPEF were rejected as expected"

# Hold each final database to the floorplan and scan targets
floorplan-final-tile:
	@mkdir -p $(CHECKS_OUT)
	LEVEL=rems_tile ODB=$(TILE)/final.odb $(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CHECKS_OUT)/floorplan_rems_tile.log | grep -E '^(pass|FAIL|check|  )'

floorplan-final-top:
	@mkdir -p $(CHECKS_OUT)
	LEVEL=rems_trig ODB=$(TOP)/final.odb $(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 \
	  | tee $(CHECKS_OUT)/floorplan_rems_trig.log | grep -E '^(pass|FAIL|check|  )'
