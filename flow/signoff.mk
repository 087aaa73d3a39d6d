# Full sign-off

SIGNOFF_STEPS := build/signoff/steps

# Run one step, record its verdict and go on
# $(1) step, $(2) steps that it needs, $(3) command. A step is not run when a step that it needs has failed, and
# then counts as failed. A sign-off run that ends in SIGNOFF OPEN counts as open, not failed.
define signoff_step
	@echo "== signoff: $(1)"
	@for need in $(2); do \
	  if ! grep -qE '^(pass|open)' $(SIGNOFF_STEPS)/$$need.verdict; then \
	    echo "FAIL, not run as $$need failed" > $(SIGNOFF_STEPS)/$(1).verdict; \
	  fi; \
	done
	@mkdir -p $(SIGNOFF_STEPS); if [ ! -f $(SIGNOFF_STEPS)/$(1).verdict ]; then \
	  if $(3) 2>&1 | tee $(SIGNOFF_STEPS)/$(1).log; then verdict=pass; else verdict=FAIL; fi; \
	  if [ $$verdict = pass ] && grep -q '^SIGNOFF OPEN' $(SIGNOFF_STEPS)/$(1).log; then verdict=open; fi; \
	  echo "$$verdict" > $(SIGNOFF_STEPS)/$(1).verdict; \
	fi
	@echo "== signoff: $(1) $$(cat $(SIGNOFF_STEPS)/$(1).verdict)"
endef

SIGNOFF_STEP_NAMES := tile_gds tile_views top_gds signoff_tile signoff_top scan_shift_tile scan_shift_top four_state \
	flat_timing coupling_bound design_figures floorplan_tile floorplan_top flat_timing_fault coupling_bound_fault \
	design_figures_fault four_state_fault scan_shift_tile_fault strobe_report strobe_report_fault

# The final stage reports of both levels (worst paths, the top's clock figures at SS, TT and FF), and the ECO's
# patch check on a bad input
SIGNOFF_STEP_NAMES += report_tile report_top eco_patch_fault

# Release 1.5: the holdoff ECO on the final top, its sign-off run and the own checks on it
SIGNOFF_STEP_NAMES += eco_gds signoff_eco eco_scan_shift_top eco_four_state eco_flat_timing \
	eco_coupling_bound eco_design_figures eco_floorplan_top

# Hand-off views of both levels and of the ECO top, and the bad views that their check must reject
SIGNOFF_STEP_NAMES += handoff handoff_fault

# Build both levels and the ECO top, run the sign-off command on each and then the own checks
# The top's scan shift took about 25 minutes in Icarus with other runs beside it (run record 18), so it gets an
# hour in place of the script's default half hour, and so does the ECO top's.
# Every step runs even when an earlier one fails, except those that need what failed to build. The previous
# sign-off output is removed first, so that no check reads a stale netlist or SPEF.
.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_STEPS) build/signoff/rems_tile build/signoff/rems_trig build/signoff/rems_trig_eco $(CHECKS_OUT) $(ECO_CHECKS)
	@mkdir -p $(SIGNOFF_STEPS)

	$(call signoff_step,tile_gds,,$(MAKE) --no-print-directory tile-gds)
	$(call signoff_step,tile_views,tile_gds,$(MAKE) --no-print-directory views $(TILE)/views/rems_tile_tt.lib)
	$(call signoff_step,top_gds,tile_views,$(MAKE) --no-print-directory top-gds)

	$(call signoff_step,signoff_tile,tile_gds,signoff run signoff/rems_tile.toml -j $(THREADS) --out build/signoff/rems_tile)
	$(call signoff_step,signoff_top,top_gds,signoff run signoff/rems_trig.toml -D tile_views=$(TOP_VIEW_DIR) -j $(THREADS) --out build/signoff/rems_trig)

	$(call signoff_step,scan_shift_tile,tile_gds,$(MAKE) --no-print-directory scan-shift-tile SCAN_TILE_ODB=$(TILE)/final.odb)
	$(call signoff_step,scan_shift_top,top_gds,SCAN_SHIFT_SECONDS=3600 $(MAKE) --no-print-directory scan-shift-top SCAN_TILE_ODB=$(TILE)/final.odb SCAN_TOP_ODB=$(TOP)/final.odb)
	$(call signoff_step,four_state,,$(MAKE) --no-print-directory four-state)
	$(call signoff_step,flat_timing,,$(MAKE) --no-print-directory flat-timing)
	$(call signoff_step,coupling_bound,,$(MAKE) --no-print-directory coupling-bound)
	$(call signoff_step,design_figures,,$(MAKE) --no-print-directory design-figures)
	$(call signoff_step,floorplan_tile,tile_gds,$(MAKE) --no-print-directory floorplan-final-tile)
	$(call signoff_step,floorplan_top,top_gds,$(MAKE) --no-print-directory floorplan-final-top)
	$(call signoff_step,flat_timing_fault,,$(MAKE) --no-print-directory flat-timing-fault)
	$(call signoff_step,coupling_bound_fault,,$(MAKE) --no-print-directory coupling-bound-fault)
	$(call signoff_step,design_figures_fault,,$(MAKE) --no-print-directory design-figures-fault)
	$(call signoff_step,four_state_fault,,$(MAKE) --no-print-directory four-state-fault)
	$(call signoff_step,scan_shift_tile_fault,tile_gds,$(MAKE) --no-print-directory scan-shift-tile-fault SCAN_TILE_ODB=$(TILE)/final.odb)
	$(call signoff_step,strobe_report,top_gds,$(MAKE) --no-print-directory strobe-report)
	$(call signoff_step,strobe_report_fault,top_gds,$(MAKE) --no-print-directory strobe-report-fault)
	$(call signoff_step,report_tile,tile_gds,$(MAKE) --no-print-directory $(TILE)/final_timing.rpt)
	$(call signoff_step,report_top,top_gds,$(MAKE) --no-print-directory $(TOP)/final_timing.rpt)
	$(call signoff_step,eco_patch_fault,top_gds,$(MAKE) --no-print-directory eco-patch-fault)

	$(call signoff_step,eco_gds,top_gds,$(MAKE) --no-print-directory eco-gds)
	$(call signoff_step,signoff_eco,eco_gds,signoff run signoff/rems_trig_eco.toml -D tile_views=$(TOP_VIEW_DIR) -j $(THREADS) --out build/signoff/rems_trig_eco)
	$(call signoff_step,handoff,top_gds eco_gds,$(MAKE) --no-print-directory handoff)
	$(call signoff_step,handoff_fault,handoff,$(MAKE) --no-print-directory handoff-fault)
	$(call signoff_step,eco_scan_shift_top,eco_gds,SCAN_SHIFT_SECONDS=3600 $(MAKE) --no-print-directory eco-scan-shift-top SCAN_TILE_ODB=$(TILE)/final.odb)
	$(call signoff_step,eco_four_state,,$(MAKE) --no-print-directory eco-four-state)
	$(call signoff_step,eco_flat_timing,eco_gds,$(MAKE) --no-print-directory eco-flat-timing)
	$(call signoff_step,eco_coupling_bound,eco_gds,$(MAKE) --no-print-directory eco-coupling-bound)
	$(call signoff_step,eco_design_figures,eco_gds,$(MAKE) --no-print-directory eco-design-figures)
	$(call signoff_step,eco_floorplan_top,eco_gds,$(MAKE) --no-print-directory eco-floorplan-final)

	@echo "signoff: step                 verdict"
	@for step in $(SIGNOFF_STEP_NAMES); do \
	  printf 'signoff: %-20s %s\n' $$step "$$(cat $(SIGNOFF_STEPS)/$$step.verdict 2> /dev/null || echo 'FAIL, no verdict')"; \
	done
	@failed=0; \
	for step in $(SIGNOFF_STEP_NAMES); do \
	  grep -qE '^(pass|open)' $(SIGNOFF_STEPS)/$$step.verdict 2> /dev/null || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then echo "signoff: FAIL, $$failed of $(words $(SIGNOFF_STEP_NAMES)) steps failed, logs in $(SIGNOFF_STEPS)"; exit 1; fi
	@echo "signoff: every step passed or is open, logs in $(SIGNOFF_STEPS)"
