# Lowered threshold bench

LOWERED_T := build/lowered_t

.PHONY: lowered-t lowered-t-fail

# Run the bench on the mainline's RTL and on release 2.0's, each in its own design file's order; both must pass.
# Release 2.0 forms a peak's error from T on both sides of a load at w - 5, so its run expects that mixed value.
lowered-t: release-src
	scripts/lowered_t/run.sh rtl $(LOWERED_T)/mainline
	scripts/lowered_t/run.sh $(RELEASE_2_0)/rtl $(LOWERED_T)/release-2.0 $(RELEASE_2_0)/designs/cfr_top.json mixed

# Apply each fault of the open window to a copy of the mainline's RTL; the bench must fail on each
lowered-t-fail:
	scripts/lowered_t/fail.sh rtl tests/cases/lowered_t/no_open_window.patch $(LOWERED_T)/fail_no_open_window
	scripts/lowered_t/fail.sh rtl tests/cases/lowered_t/cut_window.patch $(LOWERED_T)/fail_cut_window
