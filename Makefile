# Alloa-CFR build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

PROJECT_DIR := $(CURDIR)
NUM_CORES ?= 8
export NUM_CORES FLOW_HOME PDK_ROOT
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

.PHONY: all
all: flow

# =============================================================================
# Physical flow, ORFS synthesis and the flow's own OpenROAD stages
# =============================================================================

FLOW := build/flow
ORFS_WORK := $(PROJECT_DIR)/$(FLOW)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2

# Release 1.1's tree and build, which the pictures, the power baseline, the estimates and the marker check read
RELEASE := build/release-1.1
RELEASE_COMMIT := 969656572ace6a4a1f865453ea80afaa79d06814
RELEASE_FLOW := $(RELEASE)/build/flow
RELEASE_SIGNOFF := $(RELEASE)/build/signoff

# RTL of each level from its design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_cfr_stage := $(call design_files,designs/cfr_stage.json)
RTL_cfr_top := $(call design_files,designs/cfr_top.json)

# Take sg13g2_slgcp_1 off the platform's dont_use list, because the RTL instantiates it in cfr_clock_gate
ORFS_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Stages in order. Each saves build/flow/NAME/STAGE.odb and depends on build/flow/NAME/sums/STAGE.sum, the checksums
# of its inputs, which is rewritten only when one of them changes in content. make therefore restarts from the first
# stage whose inputs changed, and a new date alone (a checkout, a stage that wrote the same database) redoes nothing.
STAGES := 1_floorplan 2_macros 3_pins 4_tapcells 5_scan_replace 6_pdn 7_global_place 8_scan_stitch 9_spares \
          10_detail_place 11_cts 12_global_route 13_detail_route 13_eco 14_fill
STAGE_SCRIPTS := flow/scripts/load.tcl flow/scripts/tracks.tcl

# Rewrite a checksum file only when its inputs or settings changed. The recipe runs under make -n and -t too, so
# that 'make -t flow' after a checkout marks the built stages current without rebuilding them.
.PHONY: FORCE
$(FLOW)/%.sum: FORCE
	+@mkdir -p $(@D); md5sum $(filter-out FORCE,$^) > $@.new; echo "settings: $(SUM_SETTINGS)" >> $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== inputs changed: $@"; fi

# The top reads the partition's abstract in every session
STAGE_ABSTRACT := $(FLOW)/cfr_stage/abstract/cfr_stage.lef $(FLOW)/cfr_stage/abstract/cfr_stage_slow.lib \
                  $(FLOW)/cfr_stage/abstract/cfr_stage_fast.lib $(FLOW)/cfr_stage/abstract/cfr_stage_typ.lib
ABSTRACT_cfr_top := $(STAGE_ABSTRACT)

# One stage: level, database, script, inputs, environment. The settings are private, since make would otherwise
# hand them down to the checksums of the stages and views that the stage depends on.
define stage_rule
$(FLOW)/$(1)/sums/$(2).sum: $(4) $(STAGE_SCRIPTS) $(ABSTRACT_$(1))
$(FLOW)/$(1)/sums/$(2).sum: private SUM_SETTINGS = $(5)
$(FLOW)/$(1)/$(2).odb: $(FLOW)/$(1)/sums/$(2).sum
	$$(call run_stage,$(1),$(3),$(5))
endef

define LEVEL
# Synthesis through ORFS
$(FLOW)/$(1)/sums/synth.sum: $$(RTL_$(1)) flow/synth.mk flow/$(1)/config.mk sdc/$(1).sdc
$(FLOW)/$(1)/sums/synth.sum: private SUM_SETTINGS = $(ORFS_DONT_USE)
$(FLOW)/$(1)/synth.v: $(FLOW)/$(1)/sums/synth.sum
	@mkdir -p $(FLOW)/$(1)/logs $(FLOW)/$(1)/reports
	rm -rf $(ORFS_RESULTS)/$(1)
	$$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk \
	  PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  RTL_FILES="$$(addprefix $(PROJECT_DIR)/,$$(RTL_$(1)))" DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	  $(ORFS_RESULTS)/$(1)/base/1_2_yosys.v > $(FLOW)/$(1)/logs/0_synth.log 2>&1
	cp $(ORFS_WORK)/reports/ihp-sg13g2/$(1)/base/synth_stat.txt $(FLOW)/$(1)/reports/synth_stat.txt
	@# Drop the black box's parameters, which OpenSTA's netlist reader refuses
	perl -0pe 's/\b(cfr_stage) #\(.*?\)\s*\)\s*(\S+) \(/$$$$1 $$$$2 (/gs' $(ORFS_RESULTS)/$(1)/base/1_2_yosys.v > $$@

$(call stage_rule,$(1),1_floorplan,floorplan,$(FLOW)/$(1)/synth.v flow/scripts/floorplan.tcl flow/$(1)/outline.tcl \
  $(wildcard flow/$(1)/units.tcl) flow/$(1)/settings.tcl sdc/$(1).sdc,NETLIST=$(PROJECT_DIR)/$(FLOW)/$(1)/synth.v)
$(call stage_rule,$(1),2_macros,macros,$(FLOW)/$(1)/1_floorplan.odb flow/scripts/macros.tcl flow/$(1)/macros.tcl \
  flow/$(1)/settings.tcl)
$(call stage_rule,$(1),3_pins,pins,$(FLOW)/$(1)/2_macros.odb flow/scripts/pins.tcl flow/$(1)/pins.tcl flow/$(1)/settings.tcl)
$(call stage_rule,$(1),4_tapcells,tapcells,$(FLOW)/$(1)/3_pins.odb flow/scripts/tapcells.tcl flow/$(1)/settings.tcl)
$(call stage_rule,$(1),5_scan_replace,scan_replace,$(FLOW)/$(1)/4_tapcells.odb flow/scripts/scan_replace.tcl)
$(call stage_rule,$(1),6_pdn,pdn,$(FLOW)/$(1)/5_scan_replace.odb flow/scripts/pdn.tcl flow/$(1)/pdn.tcl flow/$(1)/settings.tcl)
$(call stage_rule,$(1),7_global_place,global_place,$(FLOW)/$(1)/6_pdn.odb flow/scripts/global_place.tcl \
  $(wildcard flow/$(1)/units.tcl) flow/$(1)/settings.tcl sdc/$(1).sdc)
$(call stage_rule,$(1),8_scan_stitch,scan_stitch,$(FLOW)/$(1)/7_global_place.odb flow/scripts/scan_stitch.tcl \
  flow/scripts/netlist.tcl flow/$(1)/settings.tcl)
$(call stage_rule,$(1),9_spares,spares,$(FLOW)/$(1)/8_scan_stitch.odb flow/scripts/spares.tcl \
  flow/scripts/spare_grid.tcl flow/$(1)/settings.tcl)
$(call stage_rule,$(1),10_detail_place,detail_place,$(FLOW)/$(1)/9_spares.odb flow/scripts/detail_place.tcl \
  flow/$(1)/settings.tcl sdc/$(1).sdc)
$(call stage_rule,$(1),11_cts,cts,$(FLOW)/$(1)/10_detail_place.odb flow/scripts/cts.tcl flow/scripts/timing.tcl \
  $(wildcard flow/$(1)/trunks.tcl) flow/$(1)/settings.tcl sdc/$(1).sdc)
$(call stage_rule,$(1),12_global_route,global_route,$(FLOW)/$(1)/11_cts.odb flow/scripts/global_route.tcl $(wildcard flow/$(1)/route_repair.tcl) \
  flow/scripts/timing.tcl flow/$(1)/settings.tcl sdc/$(1).sdc)
$(call stage_rule,$(1),13_detail_route,detail_route,$(FLOW)/$(1)/12_global_route.odb flow/scripts/detail_route.tcl \
  flow/$(1)/settings.tcl)

# Electrical ECO on the routed database: a session that extracts and lists the nets over a slew or capacitance limit,
# then one that sizes their buffers up and routes them again
$(FLOW)/$(1)/sums/13_eco.sum: $(FLOW)/$(1)/13_detail_route.odb flow/scripts/eco.tcl flow/$(1)/settings.tcl sdc/$(1).sdc \
  $(STAGE_SCRIPTS) $(ABSTRACT_$(1))
$(FLOW)/$(1)/13_eco.odb: $(FLOW)/$(1)/sums/13_eco.sum
	$$(call run_variant,$(FLOW)/$(1),$(1),flow/scripts/eco.tcl,ECO_MEASURE=1,eco_measure)
	$$(call run_stage,$(1),eco)

# Router markers of the routed database, listed by the router's first pass in a new session. The stage fails on a
# marker that is not on a taper of the clock nets' non-default rule or on a pin, and fill waits for it.
$(FLOW)/$(1)/sums/markers.sum: $(FLOW)/$(1)/13_eco.odb scripts/flow/drt_markers.tcl flow/$(1)/settings.tcl
$(FLOW)/$(1)/reports/markers/summary.txt: $(FLOW)/$(1)/sums/markers.sum
	$$(call run_variant,$(FLOW)/$(1),$(1),scripts/flow/drt_markers.tcl,MARKERS_DB=$(PROJECT_DIR)/$(FLOW)/$(1)/13_eco.odb \
	  MARKERS_OUT=$(PROJECT_DIR)/$(FLOW)/$(1)/reports/markers MARKERS_CHECK=1,markers)

$(call stage_rule,$(1),14_fill,fill,$(FLOW)/$(1)/13_eco.odb $(FLOW)/$(1)/reports/markers/summary.txt \
  flow/scripts/fill.tcl flow/scripts/timing.tcl sdc/$(1).sdc)

# Final views: database, netlist, DEF, SPEF and timing reports
$(FLOW)/$(1)/sums/final.sum: $(FLOW)/$(1)/14_fill.odb flow/scripts/final.tcl sdc/$(1).sdc $(STAGE_SCRIPTS) $(ABSTRACT_$(1))
$(FLOW)/$(1)/final/$(1).odb $(FLOW)/$(1)/final/$(1).v $(FLOW)/$(1)/final/$(1).def $(FLOW)/$(1)/final/$(1).spef \
    $(FLOW)/$(1)/final/$(1)_spares.txt &: \
    $(FLOW)/$(1)/sums/final.sum
	$$(call run_stage,$(1),final)

# GDS, streamed from the DEF with the kit's layer map and merged with the cells' and macros' own layouts
$(FLOW)/$(1)/sums/gds.sum: $(FLOW)/$(1)/final/$(1).def flow/scripts/stream.py $$(GDS_$(1))
$(FLOW)/$(1)/final/$(1).gds: $(FLOW)/$(1)/sums/gds.sum
	@echo "== $(1) gds"
	$(PYTHON_EXE) flow/scripts/stream.py $(1) $(FLOW)/$(1)/final/$(1).def $$@ "$$(LEF_$(1))" "$$(GDS_$(1))" \
	  > $(FLOW)/$(1)/logs/gds.log 2>&1 || { tail -20 $(FLOW)/$(1)/logs/gds.log; exit 1; }
	@tail -1 $(FLOW)/$(1)/logs/gds.log

.PHONY: $(1)-synth $(1)-place $(1)-cts $(1)-groute $(1)-route $(1)-markers $(1)-final $(1)-clean
$(1)-synth: $(FLOW)/$(1)/synth.v
$(1)-place: $(FLOW)/$(1)/10_detail_place.odb
$(1)-cts: $(FLOW)/$(1)/11_cts.odb
$(1)-groute: $(FLOW)/$(1)/12_global_route.odb
$(1)-route: $(FLOW)/$(1)/13_detail_route.odb
$(1)-markers: $(FLOW)/$(1)/reports/markers/summary.txt
$(1)-final: $(FLOW)/$(1)/final/$(1).odb $(FLOW)/$(1)/final/$(1).gds
$(1)-clean:
	rm -rf $(FLOW)/$(1) $(ORFS_RESULTS)/$(1)
endef

# One session in its own openroad process, logged beside its database: folder, design, script, environment, log name
define run_variant
	@mkdir -p $(1)/logs $(1)/reports
	@echo "== $(notdir $(1)) $(5)"
	DESIGN=$(2) BUILD_DIR=$(PROJECT_DIR)/$(1) PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(PROJECT_DIR)/flow \
	  NUM_CORES=$(NUM_CORES) $(4) $(OPENROAD) $(3) > $(1)/logs/$(5).log 2>&1 || { tail -20 $(1)/logs/$(5).log; exit 1; }
	@! grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(1)/logs/$(5).log \
	  || { echo "$(notdir $(1)) $(5): a constraint names nothing"; exit 1; }
	@grep -E '^(Outline|Saved|[a-z_]+:) ' $(1)/logs/$(5).log || true
endef

# One stage of a level's own flow: level, script name, environment
run_stage = $(call run_variant,$(FLOW)/$(1),$(1),flow/scripts/$(2).tcl,$(3),$(2))

# Physical views that the GDS stream reads, and the layouts it merges
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
LEF_cfr_stage := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
LEF_cfr_top := $(LEF_cfr_stage) $(FLOW)/cfr_stage/abstract/cfr_stage.lef
GDS_cfr_stage := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                 $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(master).gds)
GDS_cfr_top := $(GDS_cfr_stage) $(FLOW)/cfr_stage/final/cfr_stage.gds

$(eval $(call LEVEL,cfr_stage))
$(eval $(call LEVEL,cfr_top))

# Partition abstract from its final database: the LEF, and one Liberty view a corner, each written in a session
# with only that corner loaded
$(FLOW)/cfr_stage/sums/abstract_lef.sum: $(FLOW)/cfr_stage/final/cfr_stage.odb flow/scripts/abstract.tcl $(STAGE_SCRIPTS)
$(FLOW)/cfr_stage/abstract/cfr_stage.lef: $(FLOW)/cfr_stage/sums/abstract_lef.sum
	$(call run_stage,cfr_stage,abstract,VIEW=lef)
VIEW_CORNERS := slow fast typ
$(foreach corner,$(VIEW_CORNERS),$(eval $(FLOW)/cfr_stage/sums/abstract_$(corner).sum: $(FLOW)/cfr_stage/final/cfr_stage.odb \
  $(FLOW)/cfr_stage/final/cfr_stage.spef flow/scripts/abstract.tcl sdc/cfr_stage.sdc $(STAGE_SCRIPTS)))
$(FLOW)/cfr_stage/abstract/cfr_stage_%.lib: $(FLOW)/cfr_stage/sums/abstract_%.sum
	$(call run_stage,cfr_stage,abstract,VIEW=$*)

# The partition's port budgets at the slow and fast corners, written with each view, whose hold side the top's ECO
# stage meets
STAGE_BUDGETS := $(FLOW)/cfr_stage/abstract/cfr_stage_slow.budgets $(FLOW)/cfr_stage/abstract/cfr_stage_fast.budgets
$(FLOW)/cfr_stage/abstract/cfr_stage_%.budgets: $(FLOW)/cfr_stage/abstract/cfr_stage_%.lib
	@test -s $@ || { echo "$@ was not written with its view"; exit 1; }
$(FLOW)/cfr_top/sums/13_eco.sum: flow/scripts/budget_hold.tcl $(STAGE_BUDGETS)

# Layout pictures of release 1.0's placed and routed levels, which release 1.1 keeps, for the run records
runs/%_placed.png: $(RELEASE_FLOW)/%/10_detail_place.odb scripts/flow/layout_boxes.tcl scripts/flow/layout_png.py
	PICTURE_DB=$< PICTURE_BOXES=$(RELEASE_FLOW)/$*/reports/layout_boxes.txt $(OPENROAD) scripts/flow/layout_boxes.tcl | tail -1
	klayout -zz -r scripts/flow/layout_png.py -rd boxes_file=$(RELEASE_FLOW)/$*/reports/layout_boxes.txt -rd png_file=$@ -rd pic_width=$(if $(filter cfr_top,$*),2000,1200)
$(foreach level,cfr_stage cfr_top,$(eval runs/$(level)_routed.png: $(RELEASE_FLOW)/$(level)/final/$(level).odb))
runs/%_routed.png: scripts/flow/layout_boxes.tcl scripts/flow/layout_png.py
	PICTURE_DB=$(RELEASE_FLOW)/$*/final/$*.odb PICTURE_BOXES=$(RELEASE_FLOW)/$*/reports/layout_boxes_routed.txt $(OPENROAD) scripts/flow/layout_boxes.tcl | tail -1
	klayout -zz -r scripts/flow/layout_png.py -rd boxes_file=$(RELEASE_FLOW)/$*/reports/layout_boxes_routed.txt -rd png_file=$@ -rd pic_width=$(if $(filter cfr_top,$*),2000,1200)

# Layout pictures of release 3.1's routed levels (release 2.0's and 3.0's, made the same way, are kept beside them)
runs/release_3_1_%.png: scripts/flow/layout_boxes.tcl scripts/flow/layout_png.py
	@mkdir -p $(FLOW)/$*/reports
	PICTURE_DB=$(FLOW)/$*/final/$*.odb PICTURE_BOXES=$(FLOW)/$*/reports/layout_boxes_routed.txt $(OPENROAD) scripts/flow/layout_boxes.tcl | tail -1
	klayout -zz -r scripts/flow/layout_png.py -rd boxes_file=$(FLOW)/$*/reports/layout_boxes_routed.txt -rd png_file=$@ -rd pic_width=$(if $(filter cfr_top,$*),2000,1200)

.PHONY: flow place abstract pictures
pictures: runs/cfr_stage_routed.png runs/cfr_top_routed.png runs/release_3_1_cfr_stage.png runs/release_3_1_cfr_top.png

place: cfr_stage-place cfr_top-place
flow: cfr_stage-final cfr_top-final
abstract: $(STAGE_ABSTRACT)

# =============================================================================
# Flow checks for CI, from the partition's placement to the early sign-off of each level
# =============================================================================

.PHONY: ci-flow flow-checks early
ci-flow: flow-checks flow-check-fails early

flow-checks: $(FLOW)/cfr_stage/10_detail_place.odb
	$(call run_stage,cfr_stage,checks,STAGE_DB=10_detail_place CHECK_MODE=func)
	$(call run_stage,cfr_stage,checks,STAGE_DB=10_detail_place CHECK_MODE=shift)
	set -o pipefail; DESIGN=cfr_stage PROJECT_DIR=$(PROJECT_DIR) CHECK_DB=$(FLOW)/cfr_stage/10_detail_place.odb \
	  $(OPENROAD) scripts/flow/check_floorplan.tcl | grep -v '^\[INFO ODB'

# The checks must fail on bad inputs: constraints without budgets, names that match nothing (a port, and one of each
# kind of lookup), a moved SRAM, a moved spare, a die taller than the stated outline
.PHONY: flow-check-fails
flow-check-fails: $(FLOW)/cfr_stage/10_detail_place.odb
	@mkdir -p $(FLOW)/scratch
	@echo "== checks on bad inputs, each expected to fail"
	! DESIGN=cfr_stage BUILD_DIR=$(PROJECT_DIR)/$(FLOW)/cfr_stage PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(PROJECT_DIR)/flow \
	  STAGE_DB=10_detail_place CHECK_MODE=func CHECK_SDC=tests/cases/flow/clocks_only.sdc \
	  $(OPENROAD) flow/scripts/checks.tcl > $(FLOW)/scratch/clocks_only.log 2>&1
	grep -m3 -A3 'FAIL constraints' $(FLOW)/scratch/clocks_only.log
	! DESIGN=cfr_stage BUILD_DIR=$(PROJECT_DIR)/$(FLOW)/cfr_stage PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(PROJECT_DIR)/flow \
	  STAGE_DB=10_detail_place CHECK_MODE=func CHECK_SDC=tests/cases/flow/unmatched_name.sdc \
	  $(OPENROAD) flow/scripts/checks.tcl > $(FLOW)/scratch/unmatched_name.log 2>&1
	grep -E '^FAIL constraint matches nothing: tests/cases/flow/unmatched_name.sdc:4: .*smp_in_valid_q' $(FLOW)/scratch/unmatched_name.log
	! DESIGN=cfr_stage BUILD_DIR=$(PROJECT_DIR)/$(FLOW)/cfr_stage PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(PROJECT_DIR)/flow \
	  STAGE_DB=10_detail_place CHECK_MODE=func CHECK_SDC=tests/cases/flow/unmatched_kinds.sdc \
	  $(OPENROAD) flow/scripts/checks.tcl > $(FLOW)/scratch/unmatched_kinds.log 2>&1
	for line in 5 6 7 8 9 10; do \
	  grep -E "^FAIL constraint matches nothing: tests/cases/flow/unmatched_kinds.sdc:$$line: " $(FLOW)/scratch/unmatched_kinds.log \
	  || exit 1; done
	CHECK_SOURCE=$(FLOW)/cfr_stage/10_detail_place.odb CHECK_DB=$(FLOW)/scratch/moved_macro.odb \
	  $(OPENROAD) tests/cases/flow/moved_macro.tcl | grep -v '^\[INFO ODB'
	! DESIGN=cfr_stage PROJECT_DIR=$(PROJECT_DIR) CHECK_DB=$(FLOW)/scratch/moved_macro.odb \
	  $(OPENROAD) scripts/flow/check_floorplan.tcl > $(FLOW)/scratch/moved_macro.log 2>&1
	grep -E '^(FAIL|Floorplan check)' $(FLOW)/scratch/moved_macro.log
	CHECK_SOURCE=$(FLOW)/cfr_stage/10_detail_place.odb CHECK_DB=$(FLOW)/scratch/moved_spare.odb \
	  $(OPENROAD) tests/cases/flow/moved_spare.tcl | grep -v '^\[INFO ODB'
	! DESIGN=cfr_stage PROJECT_DIR=$(PROJECT_DIR) CHECK_DB=$(FLOW)/scratch/moved_spare.odb \
	  $(OPENROAD) scripts/flow/check_floorplan.tcl > $(FLOW)/scratch/moved_spare.log 2>&1
	grep -E '^FAIL spares' $(FLOW)/scratch/moved_spare.log
	CHECK_SOURCE=$(FLOW)/cfr_stage/10_detail_place.odb CHECK_DB=$(FLOW)/scratch/taller_outline.odb \
	  $(OPENROAD) tests/cases/flow/taller_outline.tcl | grep -v '^\[INFO ODB'
	! DESIGN=cfr_stage PROJECT_DIR=$(PROJECT_DIR) CHECK_DB=$(FLOW)/scratch/taller_outline.odb \
	  $(OPENROAD) scripts/flow/check_floorplan.tcl > $(FLOW)/scratch/taller_outline.log 2>&1
	grep -E '^FAIL outline' $(FLOW)/scratch/taller_outline.log
	@echo "== checks on bad inputs failed as expected"

# The top's early run reads its synthesized netlist without the partition's views, which need the routed partition;
# sign-off then leaves the paths through the partitions unjudged and says so
early: $(FLOW)/cfr_stage/10_detail_place.odb $(FLOW)/cfr_top/synth.v
	signoff run signoff/cfr_stage.toml --early $(FLOW)/cfr_stage/10_detail_place.odb
	signoff run signoff/cfr_top.toml --early $(FLOW)/cfr_top/synth.v

# =============================================================================
# Models (make model) and benches (make bench)
# =============================================================================

CHECKS := build/ci

# Check the reference model and that the committed vectors are what it generates
.PHONY: model
model:
	python3 model/check_model.py
	python3 model/gen_vectors.py --check

# Run the testbench on the RTL at both levels, with the lock and mutants, through signoff
.PHONY: bench bench-mutants fourstate
bench:
	signoff run signoff/cfr_top.toml --only lock,design,bench,coverage --out $(CHECKS)/bench_top
	signoff run signoff/cfr_stage.toml --only lock,design,bench --out $(CHECKS)/bench_stage

bench-mutants:
	signoff run signoff/cfr_top.toml --only mutants --out $(CHECKS)/mutants_top

# Show that no output of the top is unknown after reset
fourstate:
	tb/fourstate/run.sh $(CHECKS)/fourstate

# The test command of the README
.PHONY: ci
ci: model bench bench-mutants fourstate ci-flow reset-crossings release-src release-layouts-fail proof proof-fail arith \
  arith-fail sidebyside sidebyside-fail lowered-t lowered-t-fail thresh-apply thresh-apply-fail

# =============================================================================
# Housekeeping
# =============================================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW)/cfr_stage $(FLOW)/cfr_top $(ORFS_WORK)

# =============================================================================
# Project checks on the placed or routed levels: scan shift, flat timing, hops and stations
# =============================================================================

CHECK_BUILD := build/checks
CHECK_THREADS := 4
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECK_CELLS := $(CHECK_BUILD)/cells/sg13g2_cells.v
CHECK_MODELS := --cells $(CHECK_CELLS) --cells scripts/checks/sg13g2_slgcp_1.v \
                --macros $(SRAM_MODELS)/RM_IHPSG13_1P_512x32_c2_bm_bist.v --macros $(SRAM_MODELS)/RM_IHPSG13_2P_512x32_c2_bm_bist.v
CHECK_EXPORTS := check-export-cfr_stage check-export-cfr_top

# Each level's last database in stage order, unless CHECK_DB_cfr_stage or CHECK_DB_cfr_top names one
last_db = $(shell ls $(FLOW)/$(1)/[0-9]*_*.odb 2> /dev/null | sort -V | tail -1)
CHECK_DB_cfr_stage ?= $(call last_db,cfr_stage)
CHECK_DB_cfr_top ?= $(call last_db,cfr_top)

# auto extracts parasitics from a routed database and estimates them from placement before routing
CHECK_PARASITICS ?= auto

# The export of the top reads the partition's views under this folder's build/flow/cfr_stage/abstract
CHECK_PROJECT ?= $(PROJECT_DIR)

# Netlist and parasitics of each level from its database. The flow's databases are read as they stand and never
# rebuilt from here; an export is redone when its database, its script or the parasitics setting changed.
define check_export
.PHONY: check-export-$(1)
check-export-$(1):
	@mkdir -p $(CHECK_BUILD)/export
	@test -n "$(CHECK_DB_$(1))" || { echo "FAIL no database of $(1) under $(FLOW)/$(1)"; exit 1; }
	@info=$(CHECK_BUILD)/export/$(1).info; \
	if grep -qx "database $(CHECK_DB_$(1))" $$$$info 2> /dev/null && grep -qx "requested $(CHECK_PARASITICS)" $$$$info && \
	   [ $$$$info -nt $(CHECK_DB_$(1)) ] && [ $$$$info -nt scripts/checks/export.tcl ]; then \
	  echo "export: $(1) is current with $(CHECK_DB_$(1))"; \
	else \
	  echo "export: $(1) from $(CHECK_DB_$(1))"; \
	  DESIGN=$(1) CHECK_DB=$(CHECK_DB_$(1)) CHECK_OUT=$(CHECK_BUILD)/export CHECK_PARASITICS=$(CHECK_PARASITICS) \
	    PROJECT_DIR=$(CHECK_PROJECT) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	    openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/checks/export.tcl \
	    > $(CHECK_BUILD)/export/$(1).log 2>&1 || { tail -20 $(CHECK_BUILD)/export/$(1).log; exit 1; }; \
	  grep '^export:' $(CHECK_BUILD)/export/$(1).log; \
	fi
endef
$(foreach level,cfr_stage cfr_top,$(eval $(call check_export,$(level))))

# Cell models from the Liberty functions. Liberty gives the clock gates none, so sg13g2_slgcp_1 has its own model.
$(CHECK_CELLS): $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"
	! grep -q '^module sg13g2_slgcp_1' $@

.PHONY: checks scan-shift flat-timing hops checks-fail
checks: scan-shift hops flat-timing

# Shift through every chain of each level, the top with its four partitions linked in
scan-shift: $(CHECK_EXPORTS) $(CHECK_CELLS)
	CHECK_CELLS=$(CHECK_CELLS) CHECK_THREADS=$(CHECK_THREADS) scripts/checks/scan_shift.sh cfr_stage \
	  $(CHECK_BUILD)/scan_shift/cfr_stage $(CHECK_BUILD)/export/cfr_stage.v
	CHECK_CELLS=$(CHECK_CELLS) CHECK_THREADS=$(CHECK_THREADS) scripts/checks/scan_shift.sh cfr_top \
	  $(CHECK_BUILD)/scan_shift/cfr_top $(CHECK_BUILD)/export/cfr_stage.v $(CHECK_BUILD)/export/cfr_top.v

# Time both levels flat in both modes at the slow and fast corners
flat-timing: $(CHECK_EXPORTS)
	FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) scripts/checks/flat_timing.sh $(CHECK_BUILD)/flat_timing $(CHECK_BUILD)/export

# Count the registers on every top-level bus path
hops: $(CHECK_EXPORTS) $(CHECK_CELLS)
	@mkdir -p $(CHECK_BUILD)/hops
	python3 scripts/checks/hops.py --netlist $(CHECK_BUILD)/export/cfr_stage.v --netlist $(CHECK_BUILD)/export/cfr_top.v \
	  $(CHECK_MODELS) --places cfr_stage=$(CHECK_BUILD)/export/cfr_stage.places \
	  --places cfr_top=$(CHECK_BUILD)/export/cfr_top.places --report $(CHECK_BUILD)/hops/hops.txt

# The checks must fail on bad inputs: a flop left out of a chain, resets without the scan_mode bypass, bypassed
# stations and a setup uncertainty that no path meets
BAD := $(CHECK_BUILD)/bad
checks-fail: $(CHECK_EXPORTS) $(CHECK_CELLS)
	@mkdir -p $(BAD)
	@echo "== project checks on bad inputs, each expected to fail"
	python3 tests/cases/checks/mutate_netlist.py skip-flop $(CHECK_BUILD)/export/cfr_stage.v $(BAD)/skip_flop.v
	! CHECK_CELLS=$(CHECK_CELLS) scripts/checks/scan_shift.sh cfr_stage $(BAD)/skip_flop $(BAD)/skip_flop.v \
	  > $(BAD)/skip_flop.log 2>&1
	grep -E '^FAIL (chain|scan)' $(BAD)/skip_flop.log
	python3 tests/cases/checks/mutate_netlist.py reset-without-bypass $(CHECK_BUILD)/export/cfr_top.v $(BAD)/no_bypass.v
	! CHECK_CELLS=$(CHECK_CELLS) CHECK_THREADS=$(CHECK_THREADS) scripts/checks/scan_shift.sh cfr_top $(BAD)/no_bypass \
	  $(CHECK_BUILD)/export/cfr_stage.v $(BAD)/no_bypass.v > $(BAD)/no_bypass.log 2>&1
	grep -E '^FAIL chain [0-9]+:' $(BAD)/no_bypass.log
	grep -E '^FAIL u_stage[0-3].(ring_)?rst_n was asserted' $(BAD)/no_bypass.log
	python3 tests/cases/checks/mutate_netlist.py bypass-station $(CHECK_BUILD)/export/cfr_top.v $(BAD)/hop_bypass.v \
	  'u_hop2.out_i[3]$$_DFF_PN0_'
	python3 tests/cases/checks/mutate_netlist.py bypass-station $(CHECK_BUILD)/export/cfr_stage.v $(BAD)/obs_bypass.v \
	  'u_obs.obs_out[5]$$_DFF_PN0_'
	! python3 scripts/checks/hops.py --netlist $(BAD)/obs_bypass.v --netlist $(BAD)/hop_bypass.v $(CHECK_MODELS) \
	  --places cfr_stage=$(CHECK_BUILD)/export/cfr_stage.places --places cfr_top=$(CHECK_BUILD)/export/cfr_top.places \
	  --report $(BAD)/hops.txt > $(BAD)/hops.log 2>&1
	grep -E '^FAIL hop 2 i\[3\]' $(BAD)/hops.log
	grep -E '^FAIL observation \[5\]' $(BAD)/hops.log
	! FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) scripts/checks/flat_timing.sh $(BAD)/flat_timing $(CHECK_BUILD)/export \
	  tests/cases/checks/setup_uncertainty.sdc > $(BAD)/flat_timing.log 2>&1
	grep -E '^FAIL flat timing shift (slow|fast): setup' $(BAD)/flat_timing.log
	@echo "== project checks on bad inputs failed as expected"

# =============================================================================
# Antennas across the partitions' edges, outside CI: make antenna
# =============================================================================

# Sign-off's antenna check reads no antenna values from the partition's abstract, so the top's GDS is read whole with
# a stricter copy of the kit's deck. It takes about 20 minutes on one core.
ANTENNA := build/antenna

.PHONY: antenna antenna-fail
antenna:
	scripts/flow/antenna.sh $(FLOW)/cfr_top/final/cfr_top.gds cfr_top $(ANTENNA)

# The report must fail on a gate above the ratio that may stand
antenna-fail:
	@mkdir -p $(ANTENNA)
	! python3 scripts/flow/antenna_report.py tests/cases/flow/antenna_over.lyrdb $(ANTENNA)/bad.txt

# =============================================================================
# Size by unit and clock gating: make size
# =============================================================================

SIZE := build/size
SRAM_LEFS := $(foreach master,$(SRAM_MASTERS),--lef $(SRAM_DIR)/lef/$(master).lef)
CELL_LEF := --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

# Count the synthesized cells of each unit and the registers behind a clock gate in each final netlist
.PHONY: size size-fail
size:
	@mkdir -p $(SIZE)
	python3 scripts/flow/unit_cells.py --netlist $(FLOW)/cfr_stage/synth.v $(CELL_LEF) $(SRAM_LEFS) --level cfr_stage \
	  --out $(SIZE)/cfr_stage_units.txt
	python3 scripts/flow/unit_cells.py --netlist $(FLOW)/cfr_top/synth.v $(CELL_LEF) \
	  --lef $(FLOW)/cfr_stage/abstract/cfr_stage.lef --level cfr_top --out $(SIZE)/cfr_top_units.txt
	python3 scripts/flow/gated_registers.py --netlist $(FLOW)/cfr_stage/final/cfr_stage.v --level cfr_stage \
	  --out $(SIZE)/cfr_stage_gated.txt
	python3 scripts/flow/gated_registers.py --netlist $(FLOW)/cfr_top/final/cfr_top.v --level cfr_top \
	  --out $(SIZE)/cfr_top_gated.txt

# Both counts must fail on bad netlists: an unknown master, a register whose clock floats
size-fail:
	@mkdir -p $(SIZE)
	! python3 scripts/flow/unit_cells.py --netlist tests/cases/size/unknown_master.v $(CELL_LEF) --level size_case \
	  --out $(SIZE)/bad_units.txt
	! python3 scripts/flow/gated_registers.py --netlist tests/cases/size/floating_clock.v --level size_case \
	  --out $(SIZE)/bad_gated.txt

# =============================================================================
# Release 3.1, the mainline, built and signed off: make signoff
# =============================================================================

SIGNOFF_RUN := build/signoff_run
SIGNOFF_OUT := build/signoff

# The flow repeats exactly only at a fixed thread count, so every stage of a sign-off run uses this one
SIGNOFF_CORES := 8

# More options for sign-off. make signoff and signoff-2.0 add --release, which sign-off refuses beside --record, so
# the figures in runs/signoff.csv are renewed by make signoff-stage and signoff-top with SIGNOFF_ARGS=--record.
SIGNOFF_ARGS :=

.PHONY: signoff signoff-stage signoff-top
signoff:
	SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_ARGS="$(SIGNOFF_ARGS) --release" scripts/flow/make_signoff.sh $(SIGNOFF_RUN)

signoff-stage:
	signoff run signoff/cfr_stage.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/cfr_stage

signoff-top:
	signoff run signoff/cfr_top.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/cfr_top

# =============================================================================
# Release 2.0, built from its own commit and signed off: make signoff-2.0
# =============================================================================

# Release 2.0 is commit c791e23, whose make signoff from a fresh clone was the release run. Its sources, constraints,
# settings and flow scripts are taken from that commit into build/release-2.0 and built there by the commit's own
# Makefile, so that no later change of the mainline reaches its layouts. The mainline's side-by-side run, lowered-T
# bench and faults read the RTL of that tree as the reference.
RELEASE_2_0 := build/release-2.0
RELEASE_2_0_COMMIT := c791e23c29215fa14500b8a87bcab5826c4557ae
RELEASE_2_0_LAYOUTS := runs/release_2_0_layouts.txt
RELEASE_2_0_MAKE = $(MAKE) --no-print-directory -C $(RELEASE_2_0) -o release-src NUM_CORES=$(SIGNOFF_CORES)
SIGNOFF_RUN_2_0 := build/signoff_run_2_0

# Extract a commit's tree into a folder, then compare the copy with the commit: commit, folder. A copy that already
# equals the commit is left alone, so that a run reading it beside this one never finds a file missing. A shallow
# clone lacks the commit.
define release_tree
	@git cat-file -e $(1)^{commit} 2> /dev/null \
	  || { echo "release: commit $(1) is not in this clone; fetch the whole history first"; exit 1; }
	@mkdir -p $(2)
	@set -o pipefail; git archive $(1) | tar -d -C $(2) > /dev/null 2>&1 \
	  || { echo "release: extracting commit $(1) into $(2)"; git archive $(1) | tar -x -C $(2); }
	set -o pipefail; git archive $(1) | tar -d -C $(2)
	@echo "release: $(2) holds the tree of commit $(1)"
endef

.PHONY: release-src release-2.0-src release-1.1-src
release-src:
	$(call release_tree,$(RELEASE_2_0_COMMIT),$(RELEASE_2_0))

# Release 2.0's own function checks and faults read release 1.1's tree at build/release-1.1 inside release 2.0's
# tree, where the release's release-src target would take it from a repository. The extracted tree has none, so
# release 1.1's tree is taken there from this repository, and the release's own release-rtl applies ECO 1's patch to
# a copy of it. Every later make in the tree takes release-src as done (make -o).
release-2.0-src: release-src
	$(call release_tree,$(RELEASE_COMMIT),$(RELEASE_2_0)/build/release-1.1)
	$(RELEASE_2_0_MAKE) release-rtl

# The rebuilt layouts and views must equal those of the release run, file by file. LAYOUTS_UNDER takes only the
# files under some folders of the list, such as one level's, and LAYOUTS_ROOT names another tree.
LAYOUTS_UNDER :=
LAYOUTS_ROOT := $(RELEASE_2_0)
.PHONY: release-layouts release-layouts-fail release-layouts-damaged
release-layouts:
	python3 scripts/flow/layout_sums.py check $(RELEASE_2_0_LAYOUTS) $(LAYOUTS_ROOT) $(LAYOUTS_UNDER)

release-layouts-fail:
	@echo "== layout checksums on bad inputs, each expected to fail"
	! python3 scripts/flow/layout_sums.py check tests/cases/release/wrong_digest.txt .
	! python3 scripts/flow/layout_sums.py check tests/cases/release/cut_gds.txt .
	! python3 scripts/flow/layout_sums.py check tests/cases/release/open_group.txt .
	@echo "== layout checksums failed as expected"

# The comparison must fail on a rebuilt tree in which one file differs: every file of the list is linked from the
# tree, but the partition's spare list has one spare moved by a site
LAYOUTS_DAMAGED := build/checks-release/bad/layouts
LAYOUTS_DAMAGED_FILE := build/flow/cfr_stage/final/cfr_stage_spares.txt
release-layouts-damaged:
	@echo "== layout checksums on a tree with a moved spare, expected to fail"
	rm -rf $(LAYOUTS_DAMAGED)
	@for name in $$(awk '!/^#/ && NF == 2 { print $$2 }' $(RELEASE_2_0_LAYOUTS)); do \
	  test -s $(LAYOUTS_ROOT)/$$name || { echo "release: $(LAYOUTS_ROOT)/$$name is missing or empty"; exit 1; }; \
	  mkdir -p $(LAYOUTS_DAMAGED)/$$(dirname $$name) \
	    && ln -s $(abspath $(LAYOUTS_ROOT))/$$name $(LAYOUTS_DAMAGED)/$$name || exit 1; \
	done
	rm $(LAYOUTS_DAMAGED)/$(LAYOUTS_DAMAGED_FILE)
	sed -f tests/cases/release/moved_spare.sed $(LAYOUTS_ROOT)/$(LAYOUTS_DAMAGED_FILE) \
	  > $(LAYOUTS_DAMAGED)/$(LAYOUTS_DAMAGED_FILE)
	! cmp -s $(LAYOUTS_ROOT)/$(LAYOUTS_DAMAGED_FILE) $(LAYOUTS_DAMAGED)/$(LAYOUTS_DAMAGED_FILE)
	! python3 scripts/flow/layout_sums.py check $(RELEASE_2_0_LAYOUTS) $(LAYOUTS_DAMAGED) > $(LAYOUTS_DAMAGED).log
	grep -x 'DIFFERS $(LAYOUTS_DAMAGED_FILE)' $(LAYOUTS_DAMAGED).log
	grep '^FAIL layout_sums: 1 of [0-9]* files differ' $(LAYOUTS_DAMAGED).log
	@echo "== layout checksums failed as expected"

# The release's layouts and views, its sign-off at both levels and its project checks, in the steps of its release run
.PHONY: signoff-2.0
signoff-2.0:
	SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_ARGS="$(SIGNOFF_ARGS) --release" scripts/flow/make_signoff_2_0.sh $(SIGNOFF_RUN_2_0)

# =============================================================================
# Release 1.1's tree and picture
# =============================================================================

# Release 1.1's own sign-off has retired. Its tree is still extracted from its commit, for the reads of its build
# (the pictures, the power baseline and estimate, the marker check), and inside release 2.0's tree.
release-1.1-src:
	$(call release_tree,$(RELEASE_COMMIT),$(RELEASE))

# Layout picture of release 1.1's partition with the used spares and ECO 1's nets marked
runs/cfr_stage_eco1.png: scripts/flow/layout_boxes.tcl scripts/flow/layout_png.py scripts/flow/eco_boxes.py
	PICTURE_DB=$(RELEASE_FLOW)/cfr_stage-eco1/final/cfr_stage.odb PICTURE_BOXES=$(RELEASE_FLOW)/cfr_stage-eco1/reports/layout_boxes_eco1.txt \
	  $(OPENROAD) scripts/flow/layout_boxes.tcl | tail -1
	python3 scripts/flow/eco_boxes.py $(RELEASE_FLOW)/cfr_stage-eco1/final/cfr_stage.def $(RELEASE_FLOW)/cfr_stage-eco1/eco/changes.txt \
	  eco1_ $(RELEASE_FLOW)/cfr_stage-eco1/reports/layout_boxes_eco1.txt
	klayout -zz -r scripts/flow/layout_png.py -rd boxes_file=$(RELEASE_FLOW)/cfr_stage-eco1/reports/layout_boxes_eco1.txt \
	  -rd png_file=$@ -rd pic_width=1200

# The recipe of a hand-off: release, folder, files (name:source pairs), documents that must equal the commit, origin
# of the layouts, and the manifest's arguments (the release run's history, sign-off's folder and the levels' suffix)
define handoff_recipe
	@echo "== handoff of release $(1) into $(2)"
	@for pair in $(3); do test -s $${pair#*:} || { echo "handoff: $${pair#*:} is missing or empty"; exit 1; }; done
	@git diff --quiet HEAD -- $(4) || { echo "handoff: $(4) differ from the commit"; exit 1; }
	@# Build the hand-off beside the last one, which it replaces only once it is complete
	@rm -rf $(2).partial
	@mkdir -p $(2).partial/cfr_stage $(2).partial/docs
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	  echo "commit $$commit, $$(git status --porcelain --untracked-files=no | wc -l) tracked files modified;" \
	  "$(5)" > $(2).partial/origin.txt
	@for pair in $(3); do \
	  cp -p $${pair#*:} $(2).partial/$${pair%%:*} || exit 1; \
	  echo "$${pair%%:*} $$(stat -c '%s bytes, %y' $${pair#*:}) from $$(realpath $${pair#*:})" >> $(2).partial/origin.txt; \
	done
	@# Write the manifest with the commit, the run and the verdicts, and check the copies against it
	python3 scripts/flow/handoff_manifest.py $(2).partial $(6)
	cd $(2).partial && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5
	cd $(2).partial && md5sum -c --quiet manifest.md5
	rm -rf $(2)
	mv $(2).partial $(2)
	@cd $(2) && du -b $$(awk '{print $$2}' manifest.md5)
endef

# =============================================================================
# Power of release 1.1 in the workload window: make power
# =============================================================================

# Sign-off's power check alone, on release 1.1's databases, from the first to the last sample of the workload. The
# top counts each partition with the power of the partition's windowed run, which a generated configuration sets.
POWER := build/power
.PHONY: power power-signoff
power: power-signoff activity

power-signoff:
	signoff run signoff/cfr_stage-baseline.toml --only power --out $(POWER)/cfr_stage-baseline
	power=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(POWER)/cfr_stage-baseline/report.json) && \
	  printf '# Generated by make power-signoff from %s\ninclude = "signoff/cfr_top-baseline.toml"\n\n[power]\nmacro_mw.cfr_stage = %s\n' \
	  $(POWER)/cfr_stage-baseline/report.json $$power > $(POWER)/cfr_top-baseline.toml
	signoff run $(POWER)/cfr_top-baseline.toml --only power --out $(POWER)/cfr_top-baseline

# The current release's power over the whole workload run, beside sign-off's figure of the window
.PHONY: power-whole
power-whole:
	signoff run signoff/cfr_stage-whole.toml --only power --out $(POWER)/cfr_stage-whole
	power=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(POWER)/cfr_stage-whole/report.json) && \
	  printf '# Generated by make power-whole from %s\ninclude = "signoff/cfr_top-whole.toml"\n\n[power]\nmacro_mw.cfr_stage = %s\n' \
	  $(POWER)/cfr_stage-whole/report.json $$power > $(POWER)/cfr_top-whole.toml
	signoff run $(POWER)/cfr_top-whole.toml --only power --out $(POWER)/cfr_top-whole

# The workload run with a monitor bound into the RTL, counted between the bench's workload_start_ns and
# workload_end_ns and over the whole run. The mainline's RTL and testbench are release 1.1's function.
ACTIVITY := $(POWER)/activity

.PHONY: activity activity-fail
activity:
	python3 scripts/power/activity.py --build $(ACTIVITY) --out $(ACTIVITY)/activity.txt

# The count must fail on a window that holds no clk edge
activity-fail:
	@mkdir -p $(ACTIVITY)
	! python3 scripts/power/activity.py --build $(ACTIVITY) --figures tests/cases/power/empty_window.txt \
	  --out $(ACTIVITY)/empty_window.txt > $(ACTIVITY)/empty_window.log 2>&1
	grep -E '^FAIL activity: the window from 180363 ns to 180364 ns is empty' $(ACTIVITY)/empty_window.log

# Power by kind and by unit from a pair of the levels' runs: the windowed runs above, and the whole runs of release
# 1.1's sign-off. A run that has no netlist of its own is read with the release's final netlist.
POWER_LIBERTY := --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach master,$(SRAM_MASTERS),--liberty $(SRAM_DIR)/lib/$(master)_typ_1p20V_25C.lib)
power_netlist = $(firstword $(wildcard $(1)/layout/final.v) $(RELEASE_FLOW)/$(2)/final/$(3).v)
POWER_STAGE = python3 scripts/power/power_tables.py --level cfr_stage $(POWER_LIBERTY)

# Tables of one pair of runs: partition run, top run, output name. The power baseline document includes them.
POWER_DOC := doc/power_tables
define power_tables
	@mkdir -p $(POWER_DOC)
	$(POWER_STAGE) --netlist $(call power_netlist,$(1),cfr_stage-eco1,cfr_stage) --tsv $(1)/power/instances.tsv \
	  --report $(1)/report.json --out $(POWER_DOC)/cfr_stage_$(3).rst
	python3 scripts/power/power_tables.py --level cfr_top --netlist $(call power_netlist,$(2),cfr_top,cfr_top) \
	  $(POWER_LIBERTY) --liberty $(RELEASE_FLOW)/cfr_stage-eco1/abstract/cfr_stage_typ.lib \
	  --partition cfr_stage=$(1)/report.json --tsv $(2)/power/instances.tsv --report $(2)/report.json \
	  --out $(POWER_DOC)/cfr_top_$(3).rst
endef

.PHONY: power-tables power-tables-fail
power-tables:
	$(call power_tables,$(POWER)/cfr_stage-baseline,$(POWER)/cfr_top-baseline,window)
	$(call power_tables,$(RELEASE_SIGNOFF)/cfr_stage-eco1,$(RELEASE_SIGNOFF)/cfr_top-eco1,whole)

# The tables must fail on a row that does not parse and on a power_mw that the instances do not add up to
power-tables-fail:
	@mkdir -p $(POWER)/bad
	@echo "== power tables on bad inputs, each expected to fail"
	$(POWER_STAGE) --netlist $(call power_netlist,$(POWER)/cfr_stage-baseline,cfr_stage-eco1,cfr_stage) \
	  --tsv tests/cases/power/unparsable.tsv --report $(POWER)/cfr_stage-baseline/report.json \
	  --out $(POWER)/bad/unparsable.rst > $(POWER)/bad/unparsable.log; test $$? = 1 \
	  && grep "^FAIL power_tables: cannot parse tests/cases/power/unparsable.tsv line 3" $(POWER)/bad/unparsable.log
	$(POWER_STAGE) --netlist $(call power_netlist,$(RELEASE_SIGNOFF)/cfr_stage-eco1,cfr_stage-eco1,cfr_stage) \
	  --tsv $(RELEASE_SIGNOFF)/cfr_stage-eco1/power/instances.tsv --report tests/cases/power/power_mw_off.json \
	  --out $(POWER)/bad/power_mw_off.rst > $(POWER)/bad/power_mw_off.log; test $$? = 1 \
	  && grep "^FAIL power_tables: the table by kind adds up to" $(POWER)/bad/power_mw_off.log
	! python3 scripts/power/compare_tables.py --level cfr_stage --before tests/cases/power/compare_wrong_row.rst \
	  --after $(POWER_DOC)/cfr_stage_window.rst --title "bad input" --out $(POWER)/bad/compare.rst > $(POWER)/bad/compare.log
	grep "^FAIL compare_tables: .* add up to" $(POWER)/bad/compare.log
	@echo "== power tables failed as expected"

# Release 3.0's tables from its sign-off runs (window) and make power-whole's runs (whole run), each beside release
# 2.0's of the same span. Release 2.0's tables in doc/power_tables/release_2_0 were written by this recipe at commit
# c791e23 from release 2.0's own runs, and stay as they are.
POWER_DOC_2_0 := doc/power_tables/release_2_0
POWER_DOC_3_0 := doc/power_tables/release_3_0
power_netlist_3_0 = $(firstword $(wildcard $(1)/layout/final.v) $(FLOW)/$(2)/final/$(2).v)
define power_tables_3_0
	@mkdir -p $(POWER_DOC_3_0)
	$(POWER_STAGE) --netlist $(call power_netlist_3_0,$(1),cfr_stage) --tsv $(1)/power/instances.tsv \
	  --report $(1)/report.json --out $(POWER_DOC_3_0)/cfr_stage_$(3).rst
	python3 scripts/power/power_tables.py --level cfr_top --netlist $(call power_netlist_3_0,$(2),cfr_top) \
	  $(POWER_LIBERTY) --liberty $(FLOW)/cfr_stage/abstract/cfr_stage_typ.lib \
	  --partition cfr_stage=$(1)/report.json --tsv $(2)/power/instances.tsv --report $(2)/report.json \
	  --out $(POWER_DOC_3_0)/cfr_top_$(3).rst
	$(foreach level,cfr_stage cfr_top,python3 scripts/power/compare_tables.py --level $(level) \
	  --before $(POWER_DOC_2_0)/$(level)_$(3).rst --after $(POWER_DOC_3_0)/$(level)_$(3).rst --names "release 2.0" "release 3.0" --title "$(4)" \
	  --out $(POWER_DOC_3_0)/$(level)_$(3)_compared.rst || exit 1;)
endef

.PHONY: power-tables-3.0
power-tables-3.0:
	$(call power_tables_3_0,$(SIGNOFF_OUT)/cfr_stage,$(SIGNOFF_OUT)/cfr_top,window,in the workload window)
	$(call power_tables_3_0,$(POWER)/cfr_stage-whole,$(POWER)/cfr_top-whole,whole,over the whole workload run)

# =============================================================================
# Router markers of a routed partition: make markers
# =============================================================================

# The router's first pass in a new session on release 1.0's routed partition lists the markers that it sees, and the
# check fails on any marker that is not on the router's own taper of a clock net's non-default rule or on a pin. It
# reads the database and changes nothing. MARKERS_DB names another routed database.
MARKERS := build/markers
MARKERS_DB ?= $(RELEASE_FLOW)/cfr_stage/final/cfr_stage.odb
MARKERS_RUN = DESIGN=cfr_stage PROJECT_DIR=$(abspath $(RELEASE)) MARKERS_CHECK=1 \
  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flow/drt_markers.tcl

.PHONY: markers markers-fail
markers:
	@mkdir -p $(MARKERS)
	MARKERS_DB=$(MARKERS_DB) MARKERS_OUT=$(MARKERS)/$(basename $(notdir $(MARKERS_DB))) $(MARKERS_RUN) \
	  > $(MARKERS)/$(basename $(notdir $(MARKERS_DB))).log 2>&1 || { tail -5 $(MARKERS)/$(basename $(notdir $(MARKERS_DB))).log; exit 1; }
	grep '^drt_markers:' $(MARKERS)/$(basename $(notdir $(MARKERS_DB))).log

# The check must fail on a marker beside a ruled wire and on a marker list that ends inside a marker
markers-fail:
	@mkdir -p $(MARKERS)/bad
	@echo "== marker check on bad inputs, each expected to fail"
	! MARKERS_DB=$(MARKERS_DB) MARKERS_OUT=$(MARKERS)/bad/ruled MARKERS_REPORT=tests/cases/flow/route_drc_ruled.rpt \
	  $(MARKERS_RUN) > $(MARKERS)/bad/ruled.log 2>&1
	grep '^FAIL drt_markers: 1 of 1 markers are not on a rule' $(MARKERS)/bad/ruled.log
	! MARKERS_DB=$(MARKERS_DB) MARKERS_OUT=$(MARKERS)/bad/cut MARKERS_REPORT=tests/cases/flow/route_drc_cut.rpt \
	  $(MARKERS_RUN) > $(MARKERS)/bad/cut.log 2>&1
	grep '^FAIL drt_markers: .* ends inside a marker' $(MARKERS)/bad/cut.log
	@echo "== marker check failed as expected"

# =============================================================================
# Views of the mainline's levels and their read-back
# =============================================================================

HANDOFF_THREADS := 3
TOP_ABSTRACT := $(FLOW)/cfr_top/abstract
TOP_MODES := func shift
TOP_VIEWS := $(TOP_ABSTRACT)/cfr_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_ABSTRACT)/cfr_top_$(corner).lib) \
             $(foreach mode,$(TOP_MODES),$(TOP_ABSTRACT)/cfr_top_$(mode).sdc)

# The final results are read, never named as prerequisites: each has a rule whose checksums reach back to synthesis,
# and the hand-off must not rerun the flow. The views' checksum files name them instead.
TOP_FINAL := $(FLOW)/cfr_top/final
STAGE_FINAL := $(FLOW)/cfr_stage/final
STAGE_VIEWS := $(FLOW)/cfr_stage/abstract
SDC_HELPER := /opt/signoff/sdc.tcl
VIEW_INPUTS_lef := $(TOP_FINAL)/cfr_top.odb
$(foreach corner,$(VIEW_CORNERS),$(eval VIEW_INPUTS_$(corner) := $(TOP_FINAL)/cfr_top.odb $(TOP_FINAL)/cfr_top.spef \
  sdc/cfr_top.sdc $(SDC_HELPER) $(STAGE_VIEWS)/cfr_stage_$(corner).lib))
$(foreach mode,$(TOP_MODES),$(eval VIEW_INPUTS_$(mode) := $(TOP_FINAL)/cfr_top.odb $(TOP_FINAL)/cfr_top.spef \
  sdc/cfr_top.sdc $(SDC_HELPER) $(STAGE_VIEWS)/cfr_stage_slow.lib $(STAGE_VIEWS)/cfr_stage_fast.lib))

# load.tcl takes the partition's views from the project's own build/flow, so the top's views are written only there
define same_flow
@test "$$(realpath $(FLOW))" = "$$(realpath $(PROJECT_DIR)/build/flow)" \
	  || { echo "handoff: FLOW=$(FLOW) is not $(PROJECT_DIR)/build/flow, where load.tcl reads the partition's views"; exit 1; }
endef

# Checksums of what one view reads, rewritten only when one of them changes in content
define view_sum
$(FLOW)/cfr_top/sums/view_$(1).sum: FORCE
	+@mkdir -p $$(@D)
	+@for file in $(2); do test -s $$$$file || { echo "handoff: $$$$file is missing or empty"; exit 1; }; done
	+@md5sum $(2) flow/scripts/abstract.tcl $(STAGE_SCRIPTS) > $$@.new
	+@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "== inputs changed: $$@"; fi
endef
$(foreach view,lef $(VIEW_CORNERS) $(TOP_MODES),$(eval $(call view_sum,$(view),$(VIEW_INPUTS_$(view)))))

# One view of the top in its own openroad session: the LEF, one corner's Liberty or one mode's SDC
define top_view
	$(same_flow)
	@mkdir -p $(FLOW)/cfr_top/logs
	@echo "== cfr_top abstract $(1)"
	DESIGN=cfr_top BUILD_DIR=$(abspath $(FLOW)/cfr_top) PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(PROJECT_DIR)/flow \
	  NUM_CORES=$(HANDOFF_THREADS) VIEW=$(1) openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit \
	  flow/scripts/abstract.tcl > $(FLOW)/cfr_top/logs/abstract_$(1).log 2>&1 \
	  || { tail -20 $(FLOW)/cfr_top/logs/abstract_$(1).log; exit 1; }
	@! grep -E '(WARNING|ERROR) STA-[0-9]+\]' $(FLOW)/cfr_top/logs/abstract_$(1).log \
	  || { echo "cfr_top abstract $(1): the constraints or parasitics did not read cleanly"; exit 1; }
	@grep '^Saved ' $(FLOW)/cfr_top/logs/abstract_$(1).log
endef

$(TOP_ABSTRACT)/cfr_top.lef: $(FLOW)/cfr_top/sums/view_lef.sum
	$(call top_view,lef)
$(TOP_ABSTRACT)/cfr_top_%.lib: $(FLOW)/cfr_top/sums/view_%.sum
	$(call top_view,$*)
$(TOP_ABSTRACT)/cfr_top_%.sdc: $(FLOW)/cfr_top/sums/view_%.sum
	$(call top_view,$*)

# Plain SDC of the partition in each mode, written from its final database as the top's are. Like the top's views,
# they name the final results in their checksum files only, so that reading them back never reruns the flow.
STAGE_SDC := $(foreach mode,$(TOP_MODES),$(STAGE_VIEWS)/cfr_stage_$(mode).sdc)
STAGE_SDC_INPUTS := $(STAGE_FINAL)/cfr_stage.odb $(STAGE_FINAL)/cfr_stage.spef sdc/cfr_stage.sdc $(SDC_HELPER)

$(FLOW)/cfr_stage/sums/view_%.sum: FORCE
	+@mkdir -p $(@D)
	+@for file in $(STAGE_SDC_INPUTS); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	+@md5sum $(STAGE_SDC_INPUTS) flow/scripts/abstract.tcl $(STAGE_SCRIPTS) > $@.new
	+@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== inputs changed: $@"; fi

$(STAGE_VIEWS)/cfr_stage_%.sdc: $(FLOW)/cfr_stage/sums/view_%.sum
	$(call run_stage,cfr_stage,abstract,VIEW=$*)
	@! grep -E '(WARNING|ERROR) STA-[0-9]+\]' $(FLOW)/cfr_stage/logs/abstract.log \
	  || { echo "cfr_stage abstract $*: the constraints or parasitics did not read cleanly"; exit 1; }

# Read a level's plain SDC of one mode back with its final database and SPEF, against its own constraints
READBACK := $(CHECK_BUILD)/sdc_readback
define sdc_readback
	DESIGN=$(1) MODE=$(2) CHECK_DB=$(or $(5),$(FLOW)/$(1))/final/$(1).odb CHECK_SPEF=$(or $(5),$(FLOW)/$(1))/final/$(1).spef \
	  PLAIN_SDC=$(3) OUT=$(4) ABSTRACT_DIR=$(abspath $(or $(6),$(STAGE_VIEWS))) PROJECT_DIR=$(PROJECT_DIR) \
	  FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) NUM_CORES=$(CHECK_THREADS) \
	  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/checks/sdc_readback.tcl > $(4)/$(1)_$(2).txt
endef

# Run the read-back of one level and mode, showing what differs on a failure: level, mode, and for a variant its
# folder, its partition views and its output folder
define readback_level
	@echo "== $(1) $(2) plain SDC read back"
	$(call sdc_readback,$(1),$(2),$(or $(3),$(FLOW)/$(1))/abstract/$(1)_$(2).sdc,$(or $(5),$(READBACK)),$(3),$(4)) \
	  || { grep -E '^(FAIL|sdc readback .*DIFFERS)' $(or $(5),$(READBACK))/$(1)_$(2).txt; exit 1; }
	@grep -E '^(PASS|sdc readback .*(session|worst slack))' $(or $(5),$(READBACK))/$(1)_$(2).txt
endef

# Both levels' plain SDC files must time as their own constraints do, in both modes
.PHONY: handoff-readback handoff-readback-fail
handoff-readback: $(STAGE_SDC) $(foreach mode,$(TOP_MODES),$(TOP_ABSTRACT)/cfr_top_$(mode).sdc)
	$(same_flow)
	@mkdir -p $(READBACK)
	$(call readback_level,cfr_stage,func)
	$(call readback_level,cfr_stage,shift)
	$(call readback_level,cfr_top,func)
	$(call readback_level,cfr_top,shift)

# The read-back must fail on a plain SDC of the partition whose sample inputs arrive 3 ns late
handoff-readback-fail: $(STAGE_VIEWS)/cfr_stage_func.sdc
	@mkdir -p $(READBACK)/bad
	@echo "== plain SDC read-back on a bad input, expected to fail"
	tclsh tests/cases/checks/late_sample_input.tcl $< $(READBACK)/bad/late_sample_input.sdc
	! $(call sdc_readback,cfr_stage,func,$(READBACK)/bad/late_sample_input.sdc,$(READBACK)/bad)
	grep -E '^(FAIL|sdc readback .*DIFFERS)' $(READBACK)/bad/cfr_stage_func.txt
	@echo "== plain SDC read-back failed as expected"

# =============================================================================
# The revision's own checks of the function: proof, side-by-side simulation, directed bench, power estimate
# =============================================================================

# Views of the top for the hand-off and the checks
.PHONY: top-views
top-views: $(TOP_VIEWS)

# =============================================================================
# Release 3.1's hand-off for chip integration: make handoff
# =============================================================================

# The mainline's final results and views, which make signoff built and signed off. The final results are read, never
# named as prerequisites, so that the hand-off never reruns the flow.
HANDOFF := build/handoff
HANDOFF_DOCS := doc/integration.rst doc/bus_plan.rst
HANDOFF_FILES := cfr_top.gds:$(TOP_FINAL)/cfr_top.gds cfr_top.v:$(TOP_FINAL)/cfr_top.v cfr_top.spef:$(TOP_FINAL)/cfr_top.spef \
  $(foreach view,cfr_top.lef $(foreach corner,$(VIEW_CORNERS),cfr_top_$(corner).lib) $(foreach mode,$(TOP_MODES),cfr_top_$(mode).sdc),$(view):$(TOP_ABSTRACT)/$(view)) \
  cfr_stage/cfr_stage.gds:$(STAGE_FINAL)/cfr_stage.gds cfr_stage/cfr_stage.v:$(STAGE_FINAL)/cfr_stage.v \
  cfr_stage/cfr_stage.spef:$(STAGE_FINAL)/cfr_stage.spef cfr_stage/cfr_stage.lef:$(STAGE_VIEWS)/cfr_stage.lef \
  $(foreach corner,$(VIEW_CORNERS),cfr_stage/cfr_stage_$(corner).lib:$(STAGE_VIEWS)/cfr_stage_$(corner).lib) \
  $(foreach mode,$(TOP_MODES),cfr_stage/cfr_stage_$(mode).sdc:$(STAGE_VIEWS)/cfr_stage_$(mode).sdc) \
  cfr_top_spares.txt:$(TOP_FINAL)/cfr_top_spares.txt cfr_stage/cfr_stage_spares.txt:$(STAGE_FINAL)/cfr_stage_spares.txt \
  $(foreach doc,$(HANDOFF_DOCS),docs/$(notdir $(doc)):$(doc))

.PHONY: handoff
handoff:
	$(call handoff_recipe,3.1,$(HANDOFF),$(HANDOFF_FILES),$(HANDOFF_DOCS),layouts of release 3.1 built by make signoff in this checkout,$(SIGNOFF_RUN)/history.txt $(SIGNOFF_OUT))

# The manifest must refuse a hand-off whose partition view is not the one that the top's sign-off read
.PHONY: handoff-fail
handoff-fail:
	@test -s $(HANDOFF)/manifest.txt || { echo "handoff-fail: no hand-off in $(HANDOFF); run make handoff first"; exit 1; }
	rm -rf $(HANDOFF)-bad && cp -r $(HANDOFF) $(HANDOFF)-bad
	echo "/* changed after sign-off */" >> $(HANDOFF)-bad/cfr_stage/cfr_stage_slow.lib
	! python3 scripts/flow/handoff_manifest.py $(HANDOFF)-bad $(SIGNOFF_RUN)/history.txt $(SIGNOFF_OUT) > $(HANDOFF)-bad.log
	grep "^handoff: cfr_stage/cfr_stage_slow.lib is not the view that .*cfr_top/report.json read" $(HANDOFF)-bad.log
	rm -rf $(HANDOFF)-bad
	@echo "== hand-off refused as expected"

include $(sort $(wildcard mk/*.mk))
