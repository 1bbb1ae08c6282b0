# =============================================================================
# How much better the Liberty views read than each level's own timing: make view-margins
# =============================================================================

# Each level is timed alone on sign-off's netlist and parasitics, port by port, with its own constraints and in the
# conditions in which its views are written (no input driver, no derates): setup at the slow corner, hold at the
# fast one. The top reads the partition's views, as its sign-off does. The full path from THROUGH_PORT of the
# partition is kept in both conditions. Run it after make signoff; the integration guide quotes its summary.
VIEW_MARGINS := $(CHECK_BUILD)/view_margins
VIEW_MARGINS_PORT := obs_in[55]
VIEW_MARGINS_CORNERS := max:slow_1p08V_125C:slow_1p08V_125C min:fast_1p32V_m40C:fast_1p32V_m55C

define view_margins_run
	@test -s $(SIGNOFF_OUT)/$(1)/layout/final.v || { echo "view margins: no sign-off netlist of $(1); run make signoff first"; exit 1; }
	@test -s $(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef || { echo "view margins: no $(3) parasitics of $(1)"; exit 1; }
	LEVEL=$(1) CONDITIONS=$(4) PATH_DELAY=$(2) CELLS=$(3) SRAM_CORNER=$(5) NETLIST=$(SIGNOFF_OUT)/$(1)/layout/final.v \
	  SPEF=$(SIGNOFF_OUT)/$(1)/parasitics/$(3).spef SDC=sdc/$(1).sdc \
	  STAGE_LIB=$(STAGE_VIEWS)/cfr_stage_$(firstword $(subst _, ,$(3))).lib THROUGH_PORT=$(if $(filter cfr_stage,$(1)),$(VIEW_MARGINS_PORT)) \
	  OUT=$(VIEW_MARGINS)/$(1)_$(2)_$(4).txt FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	  sta -no_init -no_splash -threads 1 -exit scripts/flow/view_margins.tcl > $(VIEW_MARGINS)/$(1)_$(2)_$(4).log 2>&1 \
	  || { tail -5 $(VIEW_MARGINS)/$(1)_$(2)_$(4).log; exit 1; }
	@grep -q "^view margins: $(1) $(4) $(2): [1-9][0-9]* ports timed" $(VIEW_MARGINS)/$(1)_$(2)_$(4).log \
	  || { echo "view margins: $(1) $(4) $(2) did not finish"; exit 1; }

endef

.PHONY: view-margins view-margins-fail
view-margins:
	rm -rf $(VIEW_MARGINS) && mkdir -p $(VIEW_MARGINS)
	$(foreach level,cfr_stage cfr_top,$(foreach set,$(VIEW_MARGINS_CORNERS),$(foreach conditions,own view,\
	  $(call view_margins_run,$(level),$(word 1,$(subst :, ,$(set))),$(word 2,$(subst :, ,$(set))),$(conditions),$(word 3,$(subst :, ,$(set)))))))
	python3 scripts/flow/view_margins.py \
	  $(foreach level,cfr_stage cfr_top,$(foreach delay,max min,$(VIEW_MARGINS)/$(level)_$(delay)_own.txt $(VIEW_MARGINS)/$(level)_$(delay)_view.txt)) \
	  --names cfr_stage_setup cfr_stage_hold cfr_top_setup cfr_top_hold | tee $(VIEW_MARGINS)/summary.txt

# The comparison must fail on an unparsed line, on a port timed on one side only and on a port listed twice
view-margins-fail:
	@echo "== view margins on bad inputs, each expected to fail"
	! python3 scripts/flow/view_margins.py tests/cases/view_margins/own.txt tests/cases/view_margins/unparsed.txt --names bad
	! python3 scripts/flow/view_margins.py tests/cases/view_margins/own.txt tests/cases/view_margins/one_side.txt --names bad
	! python3 scripts/flow/view_margins.py tests/cases/view_margins/own.txt tests/cases/view_margins/twice.txt --names bad
	python3 scripts/flow/view_margins.py tests/cases/view_margins/own.txt tests/cases/view_margins/view.txt --names good
	@echo "== view margins failed as expected"

ci: view-margins-fail
