# =============================================================================
# Partition port budgets in all four placements: make port-budgets
# =============================================================================

# Every partition pin of the four copies, on the exported top with its partitions flat, against the partition's own
# timing at its budgets: setup at the slow corner, hold at the fast one
PORT_BUDGETS := $(CHECK_BUILD)/port_budgets

.PHONY: port-budgets port-budgets-fail
port-budgets: $(CHECK_EXPORTS)
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) scripts/checks/port_budgets.sh $(PORT_BUDGETS) $(CHECK_BUILD)/export

# The check must fail on sample input budgets that no placement meets, in every copy
port-budgets-fail: $(CHECK_EXPORTS)
	@echo "== port budgets on a bad input, expected to fail"
	! FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) scripts/checks/port_budgets.sh $(PORT_BUDGETS)_bad \
	  $(CHECK_BUILD)/export tests/cases/port_budgets/tight_samples.sdc > $(PORT_BUDGETS)_bad.log 2>&1
	for copy in 0 1 2 3; do \
	  grep -E "^FAIL port budgets: u_stage$$copy smp_in_i\[0\]: setup " $(PORT_BUDGETS)_bad.log || exit 1; done
	@echo "== port budgets failed as expected"
