# Threshold apply benches

THRESH_APPLY := build/thresh_apply
THRESH_APPLY_BAD_COMMIT := 1357b12372c5507f9c12f15d337d5196f1aa9ab9
THRESH_APPLY_BAD := $(THRESH_APPLY)/release-3.0

.PHONY: thresh-apply thresh-apply-fail

# Run the bench of each level on the mainline's RTL; both must pass
thresh-apply:
	scripts/thresh_apply/run.sh rtl $(THRESH_APPLY)/cfr_stage cfr_stage
	scripts/thresh_apply/run.sh rtl $(THRESH_APPLY)/cfr_top cfr_top

# Run both on release 3.0's RTL, whose error former forms B and A from the two sides of a threshold load; each
# bench must run and fail on an output sample
thresh-apply-fail:
	@git cat-file -e $(THRESH_APPLY_BAD_COMMIT)^{commit} 2> /dev/null \
	  || { echo "thresh-apply: commit $(THRESH_APPLY_BAD_COMMIT) is not in this clone; fetch the whole history"; \
	       exit 1; }
	rm -rf $(THRESH_APPLY_BAD) && mkdir -p $(THRESH_APPLY_BAD)/rtl
	@for file in $$(git ls-tree --name-only $(THRESH_APPLY_BAD_COMMIT) rtl/); do \
	  git show $(THRESH_APPLY_BAD_COMMIT):$$file > $(THRESH_APPLY_BAD)/$$file || exit 1; \
	done
	@echo "thresh-apply: release 3.0's RTL from $(THRESH_APPLY_BAD_COMMIT) in $(THRESH_APPLY_BAD)/rtl"
	@for level in cfr_stage cfr_top; do \
	  ! scripts/thresh_apply/run.sh $(THRESH_APPLY_BAD)/rtl $(THRESH_APPLY)/fail_$$level $$level \
	    || { echo "thresh-apply: the $$level bench passed on release 3.0's RTL"; exit 1; }; \
	  test -s $(THRESH_APPLY)/fail_$$level/run.log || { echo "thresh-apply: the $$level bench did not run"; exit 1; }; \
	  grep -q "^BENCH FAIL: .* left as " $(THRESH_APPLY)/fail_$$level/run.log \
	    || { echo "thresh-apply: the $$level bench failed, but on no output sample"; exit 1; }; \
	  count=$$(grep -c "^BENCH FAIL" $(THRESH_APPLY)/fail_$$level/run.log); \
	  echo "thresh-apply: $$level failed as it must, $$count BENCH FAIL lines; first:"; \
	  grep -m 3 "^BENCH FAIL" $(THRESH_APPLY)/fail_$$level/run.log; \
	done
