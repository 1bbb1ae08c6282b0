# =============================================================================
# Allocator complex product against release 2.0: make alloc-product
# =============================================================================

# The mainline's three-multiplier allocator and release 2.0's four-multiplier one run side by side on corner and
# random taps and errors, and the bench checks both against the product of the specification.
ALLOC_PRODUCT := build/alloc_product
ALLOC_PRODUCT_RUN := scripts/arith/alloc_product.sh
ALLOC_PRODUCT_RTL_FAULTS := k2_from_ei_minus_eq tap_sum_unsigned e_difference_16_bits imaginary_sum_32_bits
ALLOC_PRODUCT_BENCH_FAULTS := corner_error_skipped

.PHONY: alloc-product alloc-product-fail
alloc-product: release-src
	$(ALLOC_PRODUCT_RUN) rtl $(RELEASE_2_0) $(ALLOC_PRODUCT)/mainline

# The bench must report a mismatch on each faulty copy of the RTL, and missing corner combinations on a bench that
# skips a corner error
alloc-product-fail: release-src
	@for fault in $(ALLOC_PRODUCT_RTL_FAULTS); do \
	  echo "== $$fault, expected to fail with a mismatch"; \
	  $(ALLOC_PRODUCT_RUN) --fault tests/cases/alloc_product/$$fault.patch rtl $(RELEASE_2_0) \
	    $(ALLOC_PRODUCT)/fail_$$fault || exit 1; \
	done
	@for fault in $(ALLOC_PRODUCT_BENCH_FAULTS); do \
	  echo "== $$fault, expected to fail on coverage"; \
	  $(ALLOC_PRODUCT_RUN) --fault tests/cases/alloc_product/$$fault.patch --expect coverage rtl $(RELEASE_2_0) \
	    $(ALLOC_PRODUCT)/fail_$$fault || exit 1; \
	done
	@echo "== allocator product checks failed as expected"

ci: alloc-product alloc-product-fail
