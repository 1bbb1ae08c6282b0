# =============================================================================
# Side-by-side simulation of release 2.0 and the revised RTL: make sidebyside
# =============================================================================

# Release 2.0's RTL is read in its own extracted tree. The short run is for CI; the long run, several seeds of
# millions of cycles each, runs outside it.
SIDEBYSIDE := build/sidebyside
SIDEBYSIDE_RUN := python3 scripts/sidebyside/run.py --release-root $(RELEASE_2_0) --jobs 4
SIDEBYSIDE_FAULTS := $(basename $(notdir $(wildcard tests/cases/sidebyside/*.patch)))
SIDEBYSIDE_BAD_LISTS := clash prefix_clash unknown_module open_comment

.PHONY: sidebyside sidebyside-long sidebyside-fail
sidebyside: release-src
	$(SIDEBYSIDE_RUN) --mode short --build $(SIDEBYSIDE)/short

sidebyside-long: release-src
	$(SIDEBYSIDE_RUN) --mode long --build $(SIDEBYSIDE)/long

# The renaming must refuse each bad file list, and the short run must catch each faulty copy of the RTL
sidebyside-fail: release-src
	@echo "== renaming on bad file lists, each expected to fail"
	@for list in $(SIDEBYSIDE_BAD_LISTS); do \
	  mkdir -p $(SIDEBYSIDE)/bad; \
	  ! python3 scripts/sidebyside/rename.py --design tests/cases/sidebyside/$$list.json \
	    --root tests/cases/sidebyside --out $(SIDEBYSIDE)/bad/$$list > $(SIDEBYSIDE)/bad/$$list.log 2>&1 \
	    || { echo "rename.py accepted tests/cases/sidebyside/$$list.json"; exit 1; }; \
	  grep '^FAIL rename: ' $(SIDEBYSIDE)/bad/$$list.log || { cat $(SIDEBYSIDE)/bad/$$list.log; exit 1; }; \
	done
	@test -n "$(SIDEBYSIDE_FAULTS)" || { echo "no fault patch in tests/cases/sidebyside"; exit 1; }
	@for fault in $(SIDEBYSIDE_FAULTS); do \
	  echo "== short run on rtl/ with $$fault, expected to report mismatches"; \
	  rm -rf $(SIDEBYSIDE)/fail/$$fault && mkdir -p $(SIDEBYSIDE)/fail/$$fault && cp -r rtl $(SIDEBYSIDE)/fail/$$fault/rtl \
	    && patch -s -p1 -d $(SIDEBYSIDE)/fail/$$fault < tests/cases/sidebyside/$$fault.patch \
	    && $(SIDEBYSIDE_RUN) --mode short --expect-mismatch --rtl $(SIDEBYSIDE)/fail/$$fault/rtl \
	      --build $(SIDEBYSIDE)/fail/$$fault || exit 1; \
	done
	@echo "== side-by-side checks failed as expected"
