# Continuous integration targets

CI_CORES ?= 8
CI_SIGNOFF := build/signoff/ci

.PHONY: ci ci-function ci-function-eco ci-floorplan ci-early-tile

# Run every check that a landing needs
# .ci/run makes two of these at a time, so the function checks of the frozen design and of the ECO's patched copy
# run beside the tile's flow.
ci: ci-function ci-tile ci-function-eco ci-floorplan ci-early-tile ci-early-top ci-own-checks
	@echo "ci: every check passed"

# Check the lock, the design, the bench, coverage and mutants
ci-function:
	@echo "== rems_trig: lock, design, bench, coverage, mutants"
	signoff run signoff/rems_trig.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_SIGNOFF)/function

# The same checks of release 1.5's patched RTL and bench, which make copies to build/ and patches
# The lock stays the frozen design's: the patched copy is judged against the same locked limits.
ci-function-eco: eco-src
	@echo "== rems_trig_eco: lock, design, bench, coverage, mutants of the patched copy"
	signoff run signoff/rems_trig_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_SIGNOFF)/function_eco

# Hold the placed tile to its floorplan and scan targets
# The check must also reject a copy of the tile with one pin off its edge and one flip-flop off its chain.
ci-floorplan: $(TILE)/global_place.odb
	@echo "== rems_tile: floorplan and scan targets"
	LEVEL=rems_tile ODB=$(TILE)/global_place.odb $(OPENROAD) flow/scripts/check_floorplan.tcl > $(TILE)/check_floorplan.log 2>&1 \
	  || { cat $(TILE)/check_floorplan.log; exit 1; }
	@grep -E '^(pass|FAIL|check)' $(TILE)/check_floorplan.log
	GOOD_ODB=$(TILE)/global_place.odb BAD_ODB=$(TILE)/floorplan_fault.odb $(OPENROAD) tests/cases/floorplan_bad_pin.tcl > $(TILE)/floorplan_fault.log 2>&1
	@if LEVEL=rems_tile ODB=$(TILE)/floorplan_fault.odb $(OPENROAD) flow/scripts/check_floorplan.tcl > $(TILE)/check_floorplan_fault.log 2>&1; then \
	  echo "the floorplan check passed a tile with a pin off its edge"; exit 1; fi
	@grep -q 'lie on the wrong edge' $(TILE)/check_floorplan_fault.log && grep -q 'on no chain' $(TILE)/check_floorplan_fault.log \
	  || { echo "the floorplan check failed the bad tile for another reason"; cat $(TILE)/check_floorplan_fault.log; exit 1; }
	@echo "ci-floorplan: the bad tile was rejected as expected"

# Judge the tile's constraints and taps on its placed database
ci-early-tile: $(TILE)/global_place.odb
	@echo "== rems_tile: early sign-off"
	signoff run signoff/rems_tile.toml --early $(TILE)/global_place.odb -j $(CI_CORES) --out $(CI_SIGNOFF)/rems_tile.early

# Write views of the placed tile for the top's early check
# The SDC leaves out the driving cell, which write_timing_model would otherwise count into every arc.
$(PLACED_VIEWS)/rems_tile_tt.lib: $(TILE)/global_place.odb
	@mkdir -p $(PLACED_VIEWS)
	sed '/set_driving_cell/d' flow/constraints/rems_tile_func.sdc > $(PLACED_VIEWS)/rems_tile_func.sdc
	$(call openroad_stage,rems_tile,flow/scripts/placed_views.tcl,$(PLACED_VIEWS)/lef.log,VIEW=lef)
	$(call openroad_stage,rems_tile,flow/scripts/placed_views.tcl,$(PLACED_VIEWS)/ss.log,VIEW=ss CORNERS=ss)
	$(call openroad_stage,rems_tile,flow/scripts/placed_views.tcl,$(PLACED_VIEWS)/ff.log,VIEW=ff CORNERS=ff)
	$(call openroad_stage,rems_tile,flow/scripts/placed_views.tcl,$(PLACED_VIEWS)/tt.log,VIEW=tt CORNERS=tt)

# Run the four-state simulation and the tile's scan shift through its chain
.PHONY: ci-own-checks
ci-own-checks: $(TILE)/global_place.odb
	$(MAKE) --no-print-directory four-state
	$(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_ODB=$(TILE)/global_place.odb
