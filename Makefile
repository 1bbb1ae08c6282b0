# Alloa-CFR build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SECONDARY:

PROJECT_DIR := $(CURDIR)
NUM_CORES ?= 8
export NUM_CORES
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
          10_detail_place 11_cts 12_global_route 13_detail_route 14_fill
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
$(call stage_rule,$(1),12_global_route,global_route,$(FLOW)/$(1)/11_cts.odb flow/scripts/global_route.tcl \
  flow/scripts/timing.tcl flow/$(1)/settings.tcl sdc/$(1).sdc)
$(call stage_rule,$(1),13_detail_route,detail_route,$(FLOW)/$(1)/12_global_route.odb flow/scripts/detail_route.tcl \
  flow/$(1)/settings.tcl)
$(call stage_rule,$(1),14_fill,fill,$(FLOW)/$(1)/13_detail_route.odb flow/scripts/fill.tcl flow/scripts/timing.tcl \
  sdc/$(1).sdc)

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

.PHONY: $(1)-synth $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-clean
$(1)-synth: $(FLOW)/$(1)/synth.v
$(1)-place: $(FLOW)/$(1)/10_detail_place.odb
$(1)-cts: $(FLOW)/$(1)/11_cts.odb
$(1)-route: $(FLOW)/$(1)/13_detail_route.odb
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

# Layout pictures of the placed and the routed levels for the run records
runs/%_placed.png: $(FLOW)/%/10_detail_place.odb scripts/flow/layout_boxes.tcl scripts/flow/layout_png.py
	PICTURE_DB=$< PICTURE_BOXES=$(FLOW)/$*/reports/layout_boxes.txt $(OPENROAD) scripts/flow/layout_boxes.tcl | tail -1
	klayout -zz -r scripts/flow/layout_png.py -rd boxes_file=$(FLOW)/$*/reports/layout_boxes.txt -rd png_file=$@ -rd pic_width=$(if $(filter cfr_top,$*),2000,1200)
$(foreach level,cfr_stage cfr_top,$(eval runs/$(level)_routed.png: $(FLOW)/$(level)/final/$(level).odb))
runs/%_routed.png: scripts/flow/layout_boxes.tcl scripts/flow/layout_png.py
	PICTURE_DB=$(FLOW)/$*/final/$*.odb PICTURE_BOXES=$(FLOW)/$*/reports/layout_boxes_routed.txt $(OPENROAD) scripts/flow/layout_boxes.tcl | tail -1
	klayout -zz -r scripts/flow/layout_png.py -rd boxes_file=$(FLOW)/$*/reports/layout_boxes_routed.txt -rd png_file=$@ -rd pic_width=$(if $(filter cfr_top,$*),2000,1200)

.PHONY: flow place abstract pictures
pictures: runs/cfr_stage_routed.png runs/cfr_top_routed.png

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

# The checks must fail on bad inputs: constraints without budgets, a name that matches nothing, a moved SRAM, a
# moved spare
.PHONY: flow-check-fails
flow-check-fails: $(FLOW)/cfr_stage/10_detail_place.odb
	@mkdir -p $(FLOW)/scratch
	@echo "== checks on bad inputs, each expected to fail"
	! DESIGN=cfr_stage BUILD_DIR=$(PROJECT_DIR)/$(FLOW)/cfr_stage PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(PROJECT_DIR)/flow \
	  STAGE_DB=10_detail_place CHECK_MODE=func CHECK_SDC=tests/cases/flow/clocks_only.sdc \
	  $(OPENROAD) flow/scripts/checks.tcl > $(FLOW)/scratch/clocks_only.log 2>&1
	grep -m3 -A3 'FAIL constraints' $(FLOW)/scratch/clocks_only.log
	DESIGN=cfr_stage BUILD_DIR=$(PROJECT_DIR)/$(FLOW)/cfr_stage PROJECT_DIR=$(PROJECT_DIR) FLOW_DIR=$(PROJECT_DIR)/flow \
	  STAGE_DB=10_detail_place CHECK_MODE=func CHECK_SDC=tests/cases/flow/unmatched_name.sdc \
	  $(OPENROAD) flow/scripts/checks.tcl > $(FLOW)/scratch/unmatched_name.log 2>&1 || true
	grep -E 'WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(FLOW)/scratch/unmatched_name.log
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
ci: model bench bench-mutants fourstate ci-flow eco1-model eco1-bench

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
# Both levels built and signed off from a clean checkout: make signoff
# =============================================================================

# The flow repeats exactly only at a fixed thread count, so every stage of this run uses this one
SIGNOFF_CORES := 8
SIGNOFF_RUN := build/signoff_run

# Give SIGNOFF_ARGS=--record to renew the figures in runs/signoff.csv after a change that moves them
SIGNOFF_ARGS :=

.PHONY: signoff
signoff:
	SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_ARGS=$(SIGNOFF_ARGS) scripts/flow/make_signoff.sh $(SIGNOFF_RUN)

# =============================================================================
# Hand-off views for chip integration: make handoff
# =============================================================================

HANDOFF := build/handoff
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

# What goes into the hand-off, as destination and source
HANDOFF_DOCS := doc/integration.rst doc/bus_plan.rst
HANDOFF_FILES := cfr_top.gds:$(TOP_FINAL)/cfr_top.gds cfr_top.v:$(TOP_FINAL)/cfr_top.v \
  cfr_top.spef:$(TOP_FINAL)/cfr_top.spef $(foreach view,$(TOP_VIEWS),$(notdir $(view)):$(view)) \
  cfr_stage/cfr_stage.gds:$(STAGE_FINAL)/cfr_stage.gds cfr_stage/cfr_stage.v:$(STAGE_FINAL)/cfr_stage.v \
  cfr_stage/cfr_stage.spef:$(STAGE_FINAL)/cfr_stage.spef cfr_stage/cfr_stage.lef:$(STAGE_VIEWS)/cfr_stage.lef \
  $(foreach corner,$(VIEW_CORNERS),cfr_stage/cfr_stage_$(corner).lib:$(STAGE_VIEWS)/cfr_stage_$(corner).lib) \
  cfr_top_spares.txt:$(TOP_FINAL)/cfr_top_spares.txt cfr_stage/cfr_stage_spares.txt:$(STAGE_FINAL)/cfr_stage_spares.txt \
  $(foreach doc,$(HANDOFF_DOCS),docs/$(notdir $(doc)):$(doc)) \
  $(foreach mode,$(TOP_MODES),cfr_stage/cfr_stage_$(mode).sdc:$(STAGE_VIEWS)/cfr_stage_$(mode).sdc)

# The manifest must refuse a layout that sign-off did not judge: a copy of the hand-off with another top GDS
.PHONY: handoff-fail
handoff-fail:
	rm -rf $(HANDOFF).bad
	mkdir -p $(HANDOFF).bad/cfr_stage
	cp $(STAGE_FINAL)/cfr_stage.gds $(HANDOFF).bad/cfr_stage/
	echo "not the signed-off layout" > $(HANDOFF).bad/cfr_top.gds
	! python3 scripts/flow/handoff_manifest.py $(HANDOFF).bad $(SIGNOFF_RUN)/history.txt build/signoff
	rm -rf $(HANDOFF).bad

.PHONY: handoff
handoff: $(TOP_VIEWS) $(STAGE_SDC)
	$(same_flow)
	@echo "== handoff into $(HANDOFF)"
	@for pair in $(HANDOFF_FILES); do test -s $${pair#*:} || { echo "handoff: $${pair#*:} is missing or empty"; exit 1; }; done

	@# Refuse a view or layout whose inputs changed in content since it was built, as its checksum file records
	@for sum in $(FLOW)/cfr_stage/sums/gds.sum $(FLOW)/cfr_top/sums/gds.sum \
	    $(foreach view,lef $(VIEW_CORNERS),$(FLOW)/cfr_stage/sums/abstract_$(view).sum); do \
	  test -f $$sum || { echo "handoff: no $$sum, so the view's inputs cannot be checked"; exit 1; }; \
	  grep -v '^settings:' $$sum | md5sum -c --quiet \
	    || { echo "handoff: inputs changed since $$sum was written, rebuild that view first"; exit 1; }; \
	done

	@# Take the guides only as the commit holds them
	@git diff --quiet HEAD -- $(HANDOFF_DOCS) || { echo "handoff: $(HANDOFF_DOCS) differ from the commit"; exit 1; }

	@# Build the hand-off beside the last one, which it replaces only once it is complete
	@rm -rf $(HANDOFF).partial
	@mkdir -p $(HANDOFF).partial/cfr_stage $(HANDOFF).partial/docs
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	  echo "commit $$commit, $$(git status --porcelain --untracked-files=no | wc -l) tracked files modified" \
	  > $(HANDOFF).partial/origin.txt

	@# The partition's views and layout must be those that the top's final stage and GDS were built from, as their
	@# checksum files record
	@for sum in $(FLOW)/cfr_top/sums/final.sum:cfr_stage/abstract/ $(FLOW)/cfr_top/sums/gds.sum:cfr_stage/final/; do \
	  test -f $${sum%%:*} || { echo "handoff: no $${sum%%:*}, so the partition's files cannot be checked"; exit 1; }; \
	  grep -F $${sum#*:} $${sum%%:*} | md5sum -c --quiet \
	    || { echo "handoff: the partition's files differ from those in $${sum%%:*}"; exit 1; }; \
	  echo "checked $$(grep -cF $${sum#*:} $${sum%%:*}) partition files against $${sum%%:*}" >> $(HANDOFF).partial/origin.txt; \
	done

	@# Copy the views and record where each came from
	@for pair in $(HANDOFF_FILES); do \
	  cp -p $${pair#*:} $(HANDOFF).partial/$${pair%%:*} || exit 1; \
	  echo "$${pair%%:*} $$(stat -c '%s bytes, %y' $${pair#*:}) from $$(realpath $${pair#*:})" >> $(HANDOFF).partial/origin.txt; \
	done

	@# Write the manifest with the commit, the run and the verdicts, and check the copies against it
	python3 scripts/flow/handoff_manifest.py $(HANDOFF).partial $(SIGNOFF_RUN)/history.txt build/signoff
	cd $(HANDOFF).partial && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5
	cd $(HANDOFF).partial && md5sum -c --quiet manifest.md5
	rm -rf $(HANDOFF)
	mv $(HANDOFF).partial $(HANDOFF)
	@cd $(HANDOFF) && du -b $$(awk '{print $$2}' manifest.md5)

# =============================================================================
# ECO 1, peaks with no error: a metal-only change of release 1.0's routed partition
# =============================================================================

# The patched sources: rtl/, tb/, model/, tests/cases/ and the documents that the patch changes, copied into
# build/eco1 with eco/eco1.patch applied. Release 1.0's own files stay as they are, so that make still rebuilds its
# layout.
ECO1 := build/eco1
ECO1_FLOW := $(FLOW)/cfr_stage-eco1
ECO1_TOP := $(FLOW)/cfr_top-eco1
ECO1_DOCS := doc/spec.rst doc/interface.rst doc/verification.rst
ECO1_INPUTS := eco/eco1.patch $(ECO1_DOCS) $(sort $(shell find rtl tb model tests/cases -type f))

$(ECO1_FLOW)/sums/src.sum: $(ECO1_INPUTS)
$(ECO1)/applied: $(ECO1_FLOW)/sums/src.sum
	@echo "== eco1 sources"
	rm -rf $(ECO1)
	mkdir -p $(ECO1)/tests $(ECO1)/doc
	cp -r rtl tb model $(ECO1)/
	cp $(ECO1_DOCS) $(ECO1)/doc/
	cp -r tests/cases $(ECO1)/tests/
	patch -p1 -s -d $(ECO1) --no-backup-if-mismatch < eco/eco1.patch
	touch $@

RTL_cfr_stage-eco1 := $(call design_files,designs/cfr_stage-eco1.json)

# Synthesis of the patched partition, for equivalence with the ECO's netlist
$(ECO1_FLOW)/sums/synth.sum: $(ECO1_FLOW)/sums/src.sum designs/cfr_stage-eco1.json flow/synth.mk flow/cfr_stage/config.mk \
  sdc/cfr_stage.sdc
$(ECO1_FLOW)/sums/synth.sum: private SUM_SETTINGS = $(ORFS_DONT_USE)
$(ECO1_FLOW)/synth.v: $(ECO1_FLOW)/sums/synth.sum $(ECO1)/applied
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	@echo "== cfr_stage-eco1 synthesis"
	rm -rf $(ORFS_RESULTS)/cfr_stage/eco1
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_DIR)/flow/cfr_stage/config.mk FLOW_VARIANT=eco1 \
	  PROJECT_DIR=$(PROJECT_DIR) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	  RTL_FILES="$(addprefix $(PROJECT_DIR)/,$(RTL_cfr_stage-eco1))" DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	  $(ORFS_RESULTS)/cfr_stage/eco1/1_2_yosys.v > $(ECO1_FLOW)/logs/0_synth.log 2>&1
	cp $(ORFS_WORK)/reports/ihp-sg13g2/cfr_stage/eco1/synth_stat.txt $(ECO1_FLOW)/reports/synth_stat.txt
	cp $(ORFS_RESULTS)/cfr_stage/eco1/1_2_yosys.v $@

# The ECO stage on the release's final database. Its result also stands in the variant's folder as 14_fill.odb, the
# database that the release's final script reads, so that the final views, GDS and abstract come from the release's
# own scripts.
RELEASE_STAGE_DB := $(FLOW)/cfr_stage/final/cfr_stage.odb
$(ECO1_FLOW)/sums/15_eco1.sum: $(RELEASE_STAGE_DB) flow/eco1/eco.tcl flow/cfr_stage/settings.tcl sdc/cfr_stage.sdc \
  $(STAGE_SCRIPTS)
$(ECO1_FLOW)/15_eco1.odb: $(ECO1_FLOW)/sums/15_eco1.sum
	$(call run_variant,$(ECO1_FLOW),cfr_stage,flow/eco1/eco.tcl,RELEASE_DB=$(PROJECT_DIR)/$(RELEASE_STAGE_DB),eco)
	ln -sf 15_eco1.odb $(ECO1_FLOW)/14_fill.odb

# Final views of the ECO: database, netlist, DEF, SPEF, timing reports
$(ECO1_FLOW)/sums/final.sum: $(ECO1_FLOW)/15_eco1.odb flow/scripts/final.tcl sdc/cfr_stage.sdc $(STAGE_SCRIPTS)
$(ECO1_FLOW)/final/cfr_stage.odb $(ECO1_FLOW)/final/cfr_stage.def $(ECO1_FLOW)/final/cfr_stage.spef &: \
    $(ECO1_FLOW)/sums/final.sum
	$(call run_variant,$(ECO1_FLOW),cfr_stage,flow/scripts/final.tcl,,final)

$(ECO1_FLOW)/sums/gds.sum: $(ECO1_FLOW)/final/cfr_stage.def flow/scripts/stream.py $(GDS_cfr_stage)
$(ECO1_FLOW)/final/cfr_stage.gds: $(ECO1_FLOW)/sums/gds.sum
	@echo "== cfr_stage-eco1 gds"
	$(PYTHON_EXE) flow/scripts/stream.py cfr_stage $(ECO1_FLOW)/final/cfr_stage.def $@ "$(LEF_cfr_stage)" \
	  "$(GDS_cfr_stage)" > $(ECO1_FLOW)/logs/gds.log 2>&1 || { tail -20 $(ECO1_FLOW)/logs/gds.log; exit 1; }
	@tail -1 $(ECO1_FLOW)/logs/gds.log

# The ECO partition's abstract: the LEF, one Liberty view a corner and the plain SDC of each mode
ECO1_VIEWS := $(ECO1_FLOW)/abstract
$(ECO1_FLOW)/sums/abstract_lef.sum: $(ECO1_FLOW)/final/cfr_stage.odb flow/scripts/abstract.tcl $(STAGE_SCRIPTS)
$(foreach view,$(VIEW_CORNERS) $(TOP_MODES),$(eval $(ECO1_FLOW)/sums/abstract_$(view).sum: $(ECO1_FLOW)/final/cfr_stage.odb \
  $(ECO1_FLOW)/final/cfr_stage.spef flow/scripts/abstract.tcl sdc/cfr_stage.sdc $(SDC_HELPER) $(STAGE_SCRIPTS)))
$(ECO1_VIEWS)/cfr_stage.lef: $(ECO1_FLOW)/sums/abstract_lef.sum
	$(call run_variant,$(ECO1_FLOW),cfr_stage,flow/scripts/abstract.tcl,VIEW=lef,abstract_lef)
$(ECO1_VIEWS)/cfr_stage_%.lib: $(ECO1_FLOW)/sums/abstract_%.sum
	$(call run_variant,$(ECO1_FLOW),cfr_stage,flow/scripts/abstract.tcl,VIEW=$*,abstract_$*)
$(ECO1_VIEWS)/cfr_stage_%.sdc: $(ECO1_FLOW)/sums/abstract_%.sum
	$(call run_variant,$(ECO1_FLOW),cfr_stage,flow/scripts/abstract.tcl,VIEW=$*,abstract_$*)
	@! grep -E '(WARNING|ERROR) STA-[0-9]+\]' $(ECO1_FLOW)/logs/abstract_$*.log \
	  || { echo "cfr_stage-eco1 abstract $*: the constraints or parasitics did not read cleanly"; exit 1; }
ECO1_STAGE_VIEWS := $(ECO1_VIEWS)/cfr_stage.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_VIEWS)/cfr_stage_$(corner).lib)
ECO1_STAGE_SDC := $(foreach mode,$(TOP_MODES),$(ECO1_VIEWS)/cfr_stage_$(mode).sdc)

# The top keeps release 1.0's database, whose partition abstract must equal the ECO's
ECO1_TOP_FINAL := $(ECO1_TOP)/final
$(ECO1_TOP)/lef_check.txt: $(ECO1_VIEWS)/cfr_stage.lef $(FLOW)/cfr_stage/abstract/cfr_stage.lef
	@mkdir -p $(@D)
	cmp $^ || { echo "eco1: the ECO partition's LEF differs from the one that release 1.0's top was built with"; exit 1; }
	md5sum $^ > $@

# The top's GDS from release 1.0's DEF, with the ECO partition's layout merged in
$(ECO1_TOP)/sums/gds.sum: $(ECO1_TOP)/lef_check.txt $(FLOW)/cfr_top/final/cfr_top.def flow/scripts/stream.py \
  $(GDS_cfr_stage) $(ECO1_FLOW)/final/cfr_stage.gds
$(ECO1_TOP_FINAL)/cfr_top.gds: $(ECO1_TOP)/sums/gds.sum
	@mkdir -p $(ECO1_TOP)/logs $(@D)
	@echo "== cfr_top-eco1 gds"
	$(PYTHON_EXE) flow/scripts/stream.py cfr_top $(FLOW)/cfr_top/final/cfr_top.def $@ "$(LEF_cfr_stage) $(ECO1_VIEWS)/cfr_stage.lef" \
	  "$(GDS_cfr_stage) $(ECO1_FLOW)/final/cfr_stage.gds" > $(ECO1_TOP)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO1_TOP)/logs/gds.log; exit 1; }
	@tail -1 $(ECO1_TOP)/logs/gds.log

# The top's own database and SPEF are release 1.0's. The variant holds copies of them, since sign-off's frozen check
# compares the variant's layout with the release's, and the top's views of the ECO are written from them.
$(ECO1_TOP_FINAL)/cfr_top.odb $(ECO1_TOP_FINAL)/cfr_top.spef &: $(FLOW)/cfr_top/final/cfr_top.odb \
    $(FLOW)/cfr_top/final/cfr_top.spef $(ECO1_TOP)/lef_check.txt
	@mkdir -p $(ECO1_TOP_FINAL)
	rm -f $(ECO1_TOP_FINAL)/cfr_top.odb $(ECO1_TOP_FINAL)/cfr_top.spef
	cp $(FLOW)/cfr_top/final/cfr_top.odb $(FLOW)/cfr_top/final/cfr_top.spef $(ECO1_TOP_FINAL)/

# The release's load and export scripts read the partition's views under PROJECT_DIR/build/flow/cfr_stage/abstract.
# The top's sessions of the ECO therefore run with PROJECT_DIR at a folder that links the project's constraints and
# the ECO partition's views there.
ECO1_ROOT := $(ECO1_TOP)/root
$(ECO1_ROOT)/linked: $(ECO1_TOP)/lef_check.txt
	rm -rf $(ECO1_ROOT)
	mkdir -p $(ECO1_ROOT)/build/flow/cfr_stage
	ln -s $(PROJECT_DIR)/sdc $(ECO1_ROOT)/sdc
	ln -s $(abspath $(ECO1_VIEWS)) $(ECO1_ROOT)/build/flow/cfr_stage/abstract
	touch $@

# The top's views with the ECO partition's Liberty
ECO1_TOP_ABSTRACT := $(ECO1_TOP)/abstract
ECO1_TOP_VIEWS := $(ECO1_TOP_ABSTRACT)/cfr_top.lef $(foreach corner,$(VIEW_CORNERS),$(ECO1_TOP_ABSTRACT)/cfr_top_$(corner).lib) \
                  $(foreach mode,$(TOP_MODES),$(ECO1_TOP_ABSTRACT)/cfr_top_$(mode).sdc)
$(ECO1_TOP)/sums/view_lef.sum: $(ECO1_ROOT)/linked $(ECO1_TOP_FINAL)/cfr_top.odb flow/scripts/abstract.tcl $(STAGE_SCRIPTS)
$(foreach view,$(VIEW_CORNERS) $(TOP_MODES),$(eval $(ECO1_TOP)/sums/view_$(view).sum: $(ECO1_ROOT)/linked \
  $(ECO1_TOP_FINAL)/cfr_top.odb $(ECO1_TOP_FINAL)/cfr_top.spef sdc/cfr_top.sdc $(SDC_HELPER) $(ECO1_STAGE_VIEWS) \
  flow/scripts/abstract.tcl $(STAGE_SCRIPTS)))
define eco1_top_view
	$(call run_variant,$(ECO1_TOP),cfr_top,flow/scripts/abstract.tcl,VIEW=$(1) PROJECT_DIR=$(abspath $(ECO1_ROOT)),abstract_$(1))
	@! grep -E '(WARNING|ERROR) STA-[0-9]+\]' $(ECO1_TOP)/logs/abstract_$(1).log \
	  || { echo "cfr_top-eco1 abstract $(1): the constraints or parasitics did not read cleanly"; exit 1; }
endef
$(ECO1_TOP_ABSTRACT)/cfr_top.lef: $(ECO1_TOP)/sums/view_lef.sum
	$(call eco1_top_view,lef)
$(ECO1_TOP_ABSTRACT)/cfr_top_%.lib: $(ECO1_TOP)/sums/view_%.sum
	$(call eco1_top_view,$*)
$(ECO1_TOP_ABSTRACT)/cfr_top_%.sdc: $(ECO1_TOP)/sums/view_%.sum
	$(call eco1_top_view,$*)

.PHONY: eco1 eco1-src eco1-stage eco1-top eco1-views
eco1-src: $(ECO1)/applied
eco1-stage: $(ECO1_FLOW)/synth.v $(ECO1_FLOW)/final/cfr_stage.odb $(ECO1_FLOW)/final/cfr_stage.gds $(ECO1_STAGE_VIEWS)
eco1-top: $(ECO1_TOP_FINAL)/cfr_top.gds $(ECO1_TOP_FINAL)/cfr_top.odb $(ECO1_ROOT)/linked
eco1-views: $(ECO1_STAGE_SDC) $(ECO1_TOP_VIEWS)
eco1: eco1-stage eco1-top

# =============================================================================
# ECO 1: the project's checks, the testbench, antennas and the hand-off
# =============================================================================

# The checks on the ECO partition and release 1.0's top, with the paths through the ECO's nets named
ECO1_CHECKS := build/checks-eco1
.PHONY: eco1-checks eco1-fourstate eco1-readback eco1-antenna eco1-bench
eco1-checks: eco1-fourstate eco1-readback
	$(MAKE) --no-print-directory -k scan-shift hops flat-timing CHECK_BUILD=$(ECO1_CHECKS) \
	  CHECK_DB_cfr_stage=$(ECO1_FLOW)/final/cfr_stage.odb CHECK_DB_cfr_top=$(ECO1_TOP_FINAL)/cfr_top.odb \
	  CHECK_PROJECT=$(abspath $(ECO1_ROOT)) CHECK_THROUGH='eco1_*' SIGNOFF_SUFFIX=-eco1

# Four-state simulation of the patched RTL
eco1-fourstate: $(ECO1)/applied
	$(ECO1)/tb/fourstate/run.sh $(ECO1_CHECKS)/fourstate

# Both levels' plain SDC read back against their own constraints, the partition's on the ECO's database
eco1-readback: $(ECO1_STAGE_SDC) $(foreach mode,$(TOP_MODES),$(ECO1_TOP_ABSTRACT)/cfr_top_$(mode).sdc)
	@mkdir -p $(ECO1_CHECKS)/sdc_readback
	$(call readback_level,cfr_stage,func,$(ECO1_FLOW),$(ECO1_VIEWS),$(ECO1_CHECKS)/sdc_readback)
	$(call readback_level,cfr_stage,shift,$(ECO1_FLOW),$(ECO1_VIEWS),$(ECO1_CHECKS)/sdc_readback)
	$(call readback_level,cfr_top,func,$(ECO1_TOP),$(ECO1_VIEWS),$(ECO1_CHECKS)/sdc_readback)
	$(call readback_level,cfr_top,shift,$(ECO1_TOP),$(ECO1_VIEWS),$(ECO1_CHECKS)/sdc_readback)

# The stricter antenna deck on the ECO's top GDS, outside CI
eco1-antenna:
	scripts/flow/antenna.sh $(ECO1_TOP_FINAL)/cfr_top.gds cfr_top build/antenna-eco1

# The patched reference model's check, and its vectors against those that the patch holds
.PHONY: eco1-model
eco1-model: $(ECO1)/applied
	cd $(ECO1) && python3 model/check_model.py
	cd $(ECO1) && python3 model/gen_vectors.py --check

# The testbench on the patched RTL at both levels, in CI
eco1-bench: $(ECO1)/applied
	signoff run signoff/cfr_top-eco1.toml --only lock,design,bench --out $(CHECKS)/eco1_bench_top
	signoff run signoff/cfr_stage-eco1.toml --only lock,design,bench --out $(CHECKS)/eco1_bench_stage

# Layout picture of the ECO partition with the used spares and the ECO's nets marked
runs/cfr_stage_eco1.png: scripts/flow/layout_boxes.tcl scripts/flow/layout_png.py scripts/flow/eco_boxes.py
	PICTURE_DB=$(ECO1_FLOW)/final/cfr_stage.odb PICTURE_BOXES=$(ECO1_FLOW)/reports/layout_boxes_eco1.txt \
	  $(OPENROAD) scripts/flow/layout_boxes.tcl | tail -1
	python3 scripts/flow/eco_boxes.py $(ECO1_FLOW)/final/cfr_stage.def $(ECO1_FLOW)/eco/changes.txt eco1_ \
	  $(ECO1_FLOW)/reports/layout_boxes_eco1.txt
	klayout -zz -r scripts/flow/layout_png.py -rd boxes_file=$(ECO1_FLOW)/reports/layout_boxes_eco1.txt -rd png_file=$@ \
	  -rd pic_width=1200

# The hand-off of ECO 1: the ECO partition's layout and views, the top's GDS with them merged, the top's views on the
# ECO partition's Liberty, and release 1.0's top netlist and SPEF, which the ECO leaves as they are
HANDOFF_ECO1 := build/handoff-eco1
HANDOFF_ECO1_DOCS := doc/integration.rst doc/bus_plan.rst doc/eco1.rst
HANDOFF_ECO1_FILES := cfr_top.gds:$(ECO1_TOP_FINAL)/cfr_top.gds cfr_top.v:$(TOP_FINAL)/cfr_top.v \
  cfr_top.spef:$(TOP_FINAL)/cfr_top.spef $(foreach view,$(ECO1_TOP_VIEWS),$(notdir $(view)):$(view)) \
  cfr_stage/cfr_stage.gds:$(ECO1_FLOW)/final/cfr_stage.gds cfr_stage/cfr_stage.v:$(ECO1_FLOW)/final/cfr_stage.v \
  cfr_stage/cfr_stage.spef:$(ECO1_FLOW)/final/cfr_stage.spef cfr_stage/cfr_stage.lef:$(ECO1_VIEWS)/cfr_stage.lef \
  $(foreach corner,$(VIEW_CORNERS),cfr_stage/cfr_stage_$(corner).lib:$(ECO1_VIEWS)/cfr_stage_$(corner).lib) \
  $(foreach mode,$(TOP_MODES),cfr_stage/cfr_stage_$(mode).sdc:$(ECO1_VIEWS)/cfr_stage_$(mode).sdc) \
  cfr_top_spares.txt:$(TOP_FINAL)/cfr_top_spares.txt cfr_stage/cfr_stage_spares.txt:$(ECO1_FLOW)/eco/cfr_stage_spares.txt \
  cfr_stage/eco1_changes.txt:$(ECO1_FLOW)/eco/changes.txt \
  $(foreach doc,$(HANDOFF_ECO1_DOCS),docs/$(notdir $(doc)):$(doc))

.PHONY: handoff-eco1
handoff-eco1: $(ECO1_TOP_VIEWS) $(ECO1_STAGE_SDC)
	@echo "== handoff of ECO 1 into $(HANDOFF_ECO1)"
	@for pair in $(HANDOFF_ECO1_FILES); do test -s $${pair#*:} || { echo "handoff: $${pair#*:} is missing or empty"; exit 1; }; done

	@# Refuse a layout or view whose inputs changed in content since it was built, as its checksum file records
	@for sum in $(ECO1_FLOW)/sums/gds.sum $(ECO1_TOP)/sums/gds.sum \
	    $(foreach view,lef $(VIEW_CORNERS) $(TOP_MODES),$(ECO1_FLOW)/sums/abstract_$(view).sum $(ECO1_TOP)/sums/view_$(view).sum); do \
	  test -f $$sum || { echo "handoff: no $$sum, so the view's inputs cannot be checked"; exit 1; }; \
	  grep -v '^settings:' $$sum | md5sum -c --quiet \
	    || { echo "handoff: inputs changed since $$sum was written, rebuild that view first"; exit 1; }; \
	done
	@git diff --quiet HEAD -- $(HANDOFF_ECO1_DOCS) || { echo "handoff: $(HANDOFF_ECO1_DOCS) differ from the commit"; exit 1; }

	@rm -rf $(HANDOFF_ECO1).partial
	@mkdir -p $(HANDOFF_ECO1).partial/cfr_stage $(HANDOFF_ECO1).partial/docs
	@commit=$$(git rev-parse --short HEAD) || exit 1; \
	  echo "commit $$commit, $$(git status --porcelain --untracked-files=no | wc -l) tracked files modified" \
	  > $(HANDOFF_ECO1).partial/origin.txt
	@for pair in $(HANDOFF_ECO1_FILES); do \
	  cp -p $${pair#*:} $(HANDOFF_ECO1).partial/$${pair%%:*} || exit 1; \
	  echo "$${pair%%:*} $$(stat -c '%s bytes, %y' $${pair#*:}) from $$(realpath $${pair#*:})" >> $(HANDOFF_ECO1).partial/origin.txt; \
	done
	python3 scripts/flow/handoff_manifest.py $(HANDOFF_ECO1).partial $(SIGNOFF_RUN)/history.txt build/signoff -eco1
	cd $(HANDOFF_ECO1).partial && find . -type f ! -name manifest.md5 | sort | xargs md5sum > manifest.md5
	cd $(HANDOFF_ECO1).partial && md5sum -c --quiet manifest.md5
	rm -rf $(HANDOFF_ECO1)
	mv $(HANDOFF_ECO1).partial $(HANDOFF_ECO1)
	@cd $(HANDOFF_ECO1) && du -b $$(awk '{print $$2}' manifest.md5)

# The ECO's own checks must fail on bad inputs: a partition LEF with a moved pin, a change whose nets are not found,
# and a hand-off whose partition GDS is not the one that sign-off judged
.PHONY: eco1-checks-fail
eco1-checks-fail:
	@mkdir -p $(ECO1_CHECKS)/bad
	@echo "== ECO 1 checks on bad inputs, each expected to fail"
	python3 tests/cases/eco1/move_pin.py $(ECO1_VIEWS)/cfr_stage.lef $(ECO1_CHECKS)/bad/cfr_stage.lef
	! cmp $(ECO1_CHECKS)/bad/cfr_stage.lef $(FLOW)/cfr_stage/abstract/cfr_stage.lef
	! CHECK_THROUGH='no_such_net_*' SIGNOFF_SUFFIX=-eco1 FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) scripts/checks/flat_timing.sh \
	  $(ECO1_CHECKS)/bad/flat_timing $(ECO1_CHECKS)/export > $(ECO1_CHECKS)/bad/flat_timing.log 2>&1
	grep -E '^FAIL flat timing' $(ECO1_CHECKS)/bad/flat_timing.log
	grep -m1 'no net matches' $(ECO1_CHECKS)/bad/flat_timing/func_slow.log
	rm -rf $(HANDOFF_ECO1).bad
	mkdir -p $(HANDOFF_ECO1).bad/cfr_stage
	cp $(FLOW)/cfr_stage/final/cfr_stage.gds $(HANDOFF_ECO1).bad/cfr_stage/
	cp $(ECO1_TOP_FINAL)/cfr_top.gds $(HANDOFF_ECO1).bad/
	! python3 scripts/flow/handoff_manifest.py $(HANDOFF_ECO1).bad $(SIGNOFF_RUN)/history.txt build/signoff -eco1 \
	  > $(ECO1_CHECKS)/bad/handoff.log
	grep 'is not the layout that' $(ECO1_CHECKS)/bad/handoff.log
	rm -rf $(HANDOFF_ECO1).bad
	@echo "== ECO 1 checks on bad inputs failed as expected"
