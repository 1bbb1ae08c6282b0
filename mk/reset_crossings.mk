# =============================================================================
# Paths from the asynchronous clears to registers and SRAM pins that they do not clear: make reset-crossings
# =============================================================================

# The synthesized netlists are read, never named as prerequisites, so that the check never reruns synthesis. The top
# is linked with the partition's netlist in its four instances, so that the top's resets are followed into them.
RESET_CROSSINGS := $(CHECK_BUILD)/reset_crossings
RESET_CROSSINGS_STAGE ?= $(FLOW)/cfr_stage/synth.v
RESET_CROSSINGS_TOP ?= $(FLOW)/cfr_top/synth.v
RESET_CROSSINGS_ALLOW := scripts/checks/reset_crossings.allow
RESET_CROSSINGS_CASES := tests/cases/reset_crossings
RESET_CROSSINGS_RUN := python3 scripts/checks/reset_crossings.py \
  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach master,$(SRAM_MASTERS),--liberty $(SRAM_DIR)/lib/$(master)_typ_1p20V_25C.lib)

.PHONY: reset-crossings reset-crossings-fail
reset-crossings:
	@for netlist in $(RESET_CROSSINGS_STAGE) $(RESET_CROSSINGS_TOP); do test -s $$netlist \
	  || { echo "FAIL reset crossings: no netlist $$netlist; run make cfr_stage-synth cfr_top-synth first"; exit 1; }; done
	@mkdir -p $(RESET_CROSSINGS)
	$(RESET_CROSSINGS_RUN) --level cfr_stage $(RESET_CROSSINGS_STAGE) \
	  --level cfr_top $(RESET_CROSSINGS_TOP) $(RESET_CROSSINGS_STAGE) \
	  --allow $(RESET_CROSSINGS_ALLOW) --report $(RESET_CROSSINGS)/report.txt

# The check must pass on a small netlist whose crossings are all listed, and fail on it with one crossing left out
# of the list and an entry that matches nothing, on an unparsed line, on an unknown cell and on a missing netlist
reset-crossings-fail:
	@mkdir -p $(RESET_CROSSINGS)/bad
	@echo "== reset crossings on bad inputs, each expected to fail"
	$(RESET_CROSSINGS_RUN) --resets rst_n --level reset_case $(RESET_CROSSINGS_CASES)/crossing.v \
	  --allow $(RESET_CROSSINGS_CASES)/complete.allow --report $(RESET_CROSSINGS)/bad/complete.txt
	! $(RESET_CROSSINGS_RUN) --resets rst_n --level reset_case $(RESET_CROSSINGS_CASES)/crossing.v \
	  --allow $(RESET_CROSSINGS_CASES)/stale.allow --report $(RESET_CROSSINGS)/bad/stale.txt > $(RESET_CROSSINGS)/bad/stale.log
	grep -x 'FAIL 1 unlisted crossings in group reset_case rst_n state -> held D' $(RESET_CROSSINGS)/bad/stale.log
	grep -x 'FAIL allow-list line [0-9]*: reset_case rst_n meta -> held D matches no crossing' $(RESET_CROSSINGS)/bad/stale.log
	! $(RESET_CROSSINGS_RUN) --resets rst_n --level reset_case $(RESET_CROSSINGS_CASES)/unparsed.v \
	  --allow $(RESET_CROSSINGS_CASES)/complete.allow --report $(RESET_CROSSINGS)/bad/unparsed.txt > $(RESET_CROSSINGS)/bad/unparsed.log
	grep '^FAIL reset crossings: .*unparsed.v:13: unparsed netlist line' $(RESET_CROSSINGS)/bad/unparsed.log
	! $(RESET_CROSSINGS_RUN) --resets rst_n --level reset_case $(RESET_CROSSINGS_CASES)/unknown_cell.v \
	  --allow $(RESET_CROSSINGS_CASES)/complete.allow --report $(RESET_CROSSINGS)/bad/unknown_cell.txt > $(RESET_CROSSINGS)/bad/unknown_cell.log
	grep '^FAIL reset crossings: .*unknown cell sg13g2_dfrbpq_9' $(RESET_CROSSINGS)/bad/unknown_cell.log
	! $(RESET_CROSSINGS_RUN) --resets rst_n --level reset_case $(RESET_CROSSINGS_CASES)/absent.v \
	  --allow $(RESET_CROSSINGS_CASES)/complete.allow --report $(RESET_CROSSINGS)/bad/absent.txt > $(RESET_CROSSINGS)/bad/absent.log
	grep -x 'FAIL reset crossings: missing netlist $(RESET_CROSSINGS_CASES)/absent.v' $(RESET_CROSSINGS)/bad/absent.log
	@echo "== reset crossings failed as expected"

ci: reset-crossings-fail
