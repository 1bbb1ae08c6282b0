# =============================================================================
# Multipliers and squarers against the * operator: make arith
# =============================================================================

# Every parameter set of cfr_mult and cfr_square that the RTL instantiates is checked in its own Verilator model.
# The sampled run (corner operands and 4,000,000 random pairs a set, every operand of a squarer) is for CI. The
# exhaustive run visits every operand pair and runs outside it. ARITH_RTL names another RTL folder, such as a
# patched copy.
ARITH := build/arith
ARITH_RTL ?= rtl
ARITH_CHECK := python3 scripts/arith/check.py --rtl $(ARITH_RTL)
ARITH_PATCHES := $(basename $(notdir $(wildcard tests/cases/arith/*.patch)))
ARITH_BAD_INSTANCES := $(basename $(notdir $(wildcard tests/cases/arith/*.sv)))

.PHONY: arith arith-exhaustive arith-fail
arith:
	$(ARITH_CHECK) --mode sampled --threads 4 --build $(ARITH)/sampled

# A set that runs past an hour fails
ARITH_THREADS := 8
arith-exhaustive:
	$(ARITH_CHECK) --mode exhaustive --threads $(ARITH_THREADS) --timeout 3600 --build $(ARITH)/exhaustive
	@cat $(ARITH)/exhaustive/summary.txt

# The lister must refuse each instance that it cannot resolve, the sampled run must report a product mismatch on
# each faulty copy of the RTL, and an exhaustive run cut short by its time limit must fail
arith-fail:
	@test -n "$(ARITH_PATCHES)" && test -n "$(ARITH_BAD_INSTANCES)" \
	  || { echo "arith-fail: no fault patch or bad instance in tests/cases/arith"; exit 1; }
	@echo "== instance lister on bad instances, each expected to fail"
	@for case in $(ARITH_BAD_INSTANCES); do \
	  rm -rf $(ARITH)/fail/$$case && mkdir -p $(ARITH)/fail/$$case && cp -r $(ARITH_RTL) $(ARITH)/fail/$$case/rtl \
	    && cp tests/cases/arith/$$case.sv $(ARITH)/fail/$$case/rtl/ || exit 1; \
	  ! python3 scripts/arith/instances.py --rtl $(ARITH)/fail/$$case/rtl > $(ARITH)/fail/$$case.log 2>&1 \
	    || { echo "instances.py accepted tests/cases/arith/$$case.sv"; exit 1; }; \
	  grep "^ARITH FAIL instances: .*/$$case.sv:" $(ARITH)/fail/$$case.log || { cat $(ARITH)/fail/$$case.log; exit 1; }; \
	done
	@for fault in $(ARITH_PATCHES); do \
	  echo "== sampled check on $(ARITH_RTL) with $$fault, expected to report a product mismatch"; \
	  rm -rf $(ARITH)/fail/$$fault && mkdir -p $(ARITH)/fail/$$fault && cp -r $(ARITH_RTL) $(ARITH)/fail/$$fault/rtl \
	    && patch -s -p1 -d $(ARITH)/fail/$$fault < tests/cases/arith/$$fault.patch || exit 1; \
	  ! python3 scripts/arith/check.py --rtl $(ARITH)/fail/$$fault/rtl --mode sampled --threads 4 \
	    --build $(ARITH)/fail/$$fault/build > $(ARITH)/fail/$$fault.log 2>&1 \
	    || { echo "the check passed $$fault"; exit 1; }; \
	  grep "^ARITH FAIL cfr_.*: product mismatch: " $(ARITH)/fail/$$fault.log \
	    || { tail -20 $(ARITH)/fail/$$fault.log; exit 1; }; \
	done
	@echo "== exhaustive check with a 5 s limit, expected to fail"
	@mkdir -p $(ARITH)/fail
	@! $(ARITH_CHECK) --mode exhaustive --threads 4 --timeout 5 --build $(ARITH)/fail/timeout \
	  --only "$$(python3 scripts/arith/instances.py --rtl $(ARITH_RTL) | sed -n '1s/^arith: \([^:]*\):.*/\1/p')" \
	  > $(ARITH)/fail/timeout.log 2>&1 || { echo "the exhaustive check finished within 5 s"; exit 1; }
	@grep "^ARITH FAIL .*: no verdict within 5 s" $(ARITH)/fail/timeout.log || { tail -20 $(ARITH)/fail/timeout.log; exit 1; }
	@echo "== arithmetic checks failed as expected"
