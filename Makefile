# ============================================================================
# Makefile : uoq block flow from RTL to placement
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME  ?= /opt/orfs/flow
# The detailed router's result follows its thread count, so a rebuild
# repeats a run only at the same count
NUM_CORES  ?= 8

WORK    := build/flow
RESULTS := $(WORK)/results/asap7/uoq/base
STAMPS  := $(WORK)/stamps

RTL ?= $(sort $(wildcard rtl/*.sv))
SDC ?= constraints/uoq.sdc

KIT_MACRO_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib
MACRO_LIB     := $(WORK)/lib/fakeregfile_64x64.lib

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Synthesis reads SYNTH_RTL, which a stage can set for itself
SYNTH_RTL  = $(RTL)
ORFS_ARGS  = DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
             WORK_HOME=$(CURDIR)/$(WORK) \
             UOQ_BUILD=$(CURDIR)/$(WORK) \
             NUM_CORES=$(NUM_CORES) \
             VERILOG_FILES='$(abspath $(SYNTH_RTL))' \
             SDC_FILE=$(abspath $(SDC)) \
             DONT_USE_CELLS='$(DONT_USE)' \
             $(if $(HEAD_DEPTH),HEAD_DEPTH=$(HEAD_DEPTH))
# The ORFS steps of one stage run in order, even under 'make -j'
ORFS  = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) $(ORFS_ARGS)

# Settings that change results; thread counts and paths don't
SETTINGS := DONT_USE_CELLS=$(DONT_USE) HEAD_DEPTH=$(HEAD_DEPTH) $(notdir $(RTL))

OPENROAD := openroad -no_init -no_splash -threads $(NUM_CORES) -exit

COMMON := flow/config.mk

# ============================================================================
# Stages
# ============================================================================

# A stage runs again when the content of its inputs changes. Its .hash stamp
# lists the hash of every input file and of the upstream stage's stamp, and is
# rewritten only when that list changes. A stage whose result is gone runs
# again too.
#   $(1) stage, $(2) input files, $(3) upstream stage, $(4) result
define inputs
$(if $(wildcard $(strip $(4))),,$(shell rm -f $(STAMPS)/$(1).done))

$(STAMPS)/$(1).hash: FORCE $(if $(strip $(3)),$(STAMPS)/$(strip $(3)).hash)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(if $(strip $(3)),$(STAMPS)/$(strip $(3)).hash); echo "$(SETTINGS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi

.PHONY: $(1)
$(1): $(STAMPS)/$(1).done
endef

# An ORFS stage, as above, run by its steps $(5)
define stage
$(call inputs,$(1),$(2),$(3),$(4))

$(STAMPS)/$(1).done: $(STAMPS)/$(1).hash $(if $(strip $(3)),$(STAMPS)/$(strip $(3)).done)
	$(ORFS) $(5)
	@touch $$@
endef

# Macro Liberty without its placeholder power
$(eval $(call inputs,lib,$(KIT_MACRO_LIB) flow/macro_lib.tcl,,$(MACRO_LIB)))
$(STAMPS)/lib.done: $(STAMPS)/lib.hash
	@mkdir -p $(dir $(MACRO_LIB))
	tclsh flow/macro_lib.tcl $(KIT_MACRO_LIB) $(MACRO_LIB)
	@touch $@

$(eval $(call stage,synth,$(COMMON) flow/synth.mk $(RTL) $(SDC),lib,\
  $(RESULTS)/1_synth.odb,do-yosys-canonicalize do-yosys do-1_synth))

$(eval $(call stage,floorplan,$(COMMON) flow/floorplan.mk flow/geometry.tcl \
  flow/pins.tcl flow/floorplan.tcl flow/scan.tcl flow/scan_swap.tcl flow/macros.tcl \
  flow/pdn.tcl,synth,$(RESULTS)/2_floorplan.odb,do-floorplan))

# The floorplan places every pin, so the two steps that would place them
# before global placement are copies
$(eval $(call inputs,global_place,$(COMMON) flow/place.mk flow/scan.tcl flow/scan_stitch.tcl \
  flow/global_place_post.tcl flow/port_buffers.tcl,\
  floorplan,$(RESULTS)/3_3_place_gp.odb))
$(STAMPS)/global_place.done: $(STAMPS)/global_place.hash $(STAMPS)/floorplan.done
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_1_place_gp_skip_io.odb
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp
	@touch $@

$(eval $(call stage,place,$(COMMON) flow/place.mk,global_place,\
  $(RESULTS)/3_place.odb,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

# Clock tree, routing and the final database, read through backend.mk
BACKEND := DESIGN_CONFIG=$(CURDIR)/flow/backend.mk

$(eval $(call stage,cts,$(COMMON) flow/backend.mk flow/cts.mk flow/cts_prepare.tcl \
  flow/cts_repair.tcl flow/parasitics.tcl flow/timing.tcl,place,\
  $(RESULTS)/4_cts.odb,$(BACKEND) do-4_1_cts do-4_cts))

$(eval $(call stage,grt,flow/route.mk flow/grt_layers.tcl flow/grt_report.tcl,cts,\
  $(RESULTS)/5_1_grt.odb,$(BACKEND) do-5_1_grt))

$(eval $(call stage,route,flow/route.mk,grt,\
  $(RESULTS)/5_route.odb,$(BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

$(eval $(call stage,final,flow/route.mk flow/final_layers.tcl,route,\
  $(RESULTS)/6_final.gds,$(BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds))

# The ECO runs on the routed block as a flow variant of its own. eco.tcl
# writes the variant's 6_1_fill.odb, and the final report and the GDS stream
# finish it as they finish the base variant.
ECO_RESULTS := $(WORK)/results/asap7/uoq/eco
# The ECO's router has its own pinned thread count, so that it can run beside
# a whole rebuild at NUM_CORES on 15 cores and still repeat exactly
ECO_CORES   ?= 7

# The hand-off layout is the timing ECO on the routed block (eco), and
# HANDOFF=base judges and writes the routed block alone
HANDOFF         ?= eco
HANDOFF_RESULTS := $(WORK)/results/asap7/uoq/$(HANDOFF)
HANDOFF_STAGE   := $(if $(filter base,$(HANDOFF)),final,$(HANDOFF))

# Each ECO layout has a configuration of its own, which adds the comparison
# with its start to the block's
SIGNOFF_NAME   := $(if $(filter base,$(HANDOFF)),uoq,uoq_$(HANDOFF))
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml

$(eval $(call inputs,eco,flow/eco.tcl flow/timing.tcl,final,$(ECO_RESULTS)/6_final.gds))
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/final.done
	$(ORFS) $(BACKEND) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco UOQ_ECO_SOURCE=$(CURDIR)/$(RESULTS)
	$(ORFS) $(BACKEND) NUM_CORES=$(ECO_CORES) FLOW_VARIANT=eco do-6_report do-gds
	@touch $@

# ============================================================================
# Views
# ============================================================================

# Bump view, from the die and keep-out, and its check against them
BUMPS := views/uoq_bumps.txt
.PHONY: bumps check-bumps
bumps:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  UOQ_BUMPS=$(CURDIR)/$(BUMPS)

check-bumps:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bumps.tcl RUN_LOG_NAME_STEM=bumps \
	  UOQ_BUMPS=$(CURDIR)/$(WORK)/uoq_bumps.txt
	@cmp $(BUMPS) $(WORK)/uoq_bumps.txt || \
	  { echo "$(BUMPS) is out of date: run 'make bumps'"; exit 1; }

# Layout picture of the hand-off layout, or of another database. The
# painter needs a Qt GUI session, so klayout runs with -z on the offscreen
# platform.
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(foreach vt,L R SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_LEF)/fakeregfile_64x64.lef
.PHONY: picture
PICTURE_DATABASE ?= $(HANDOFF_RESULTS)/6_final.odb
PICTURE          ?= runs/uoq_routed.png
picture: $(HANDOFF_STAGE)
	@mkdir -p $(WORK)/picture
	ODB_FILE=$(PICTURE_DATABASE) DEF_FILE=$(WORK)/picture/uoq.def \
	  $(OPENROAD) $(FLOW_HOME)/scripts/write_def.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -rd def_file=$(WORK)/picture/uoq.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd bumps=$(BUMPS) -rd png=$(PICTURE) -r flow/picture.py

# Hand-off views of the final block. The timing models and parasitics take
# one session a corner, and the constraints one session a mode with both
# corners loaded. The source constraints go with them, since they hold the
# written reasons. The drop report scales the last sign-off run's drop to
# 1.25 times peak load.
VIEWS       := build/views
VIEWS_SDC   := constraints/uoq_func.sdc
VIEWS_MODES := func shift mbist
IR_REPORT   := build/signoff/$(SIGNOFF_NAME)

# Kit sequential Liberty with the clock gates' CLK to GCLK condition dropped
# (flow/seq_lib.tcl), read by every session that writes or checks a view
KIT_LIB  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SEQ_DIR  := $(WORK)/lib/seq
SEQ_LIBS := $(foreach vt,L R SL,$(foreach corner,SS FF,\
              $(SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(corner)_nldm_220123.lib))
SEQ_ARGS  = UOQ_SEQ_LIBS=$(abspath $(SEQ_DIR))

$(SEQ_DIR)/%.lib: $(KIT_LIB)/%.lib flow/seq_lib.tcl
	@mkdir -p $(@D)
	tclsh flow/seq_lib.tcl $< $@

$(SEQ_DIR)/%.lib: $(KIT_LIB)/%.lib.gz flow/seq_lib.tcl
	@mkdir -p $(@D)
	tclsh flow/seq_lib.tcl $< $@

.PHONY: views
views: $(HANDOFF_STAGE) $(SEQ_LIBS)
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/constraints
	for corner in slow fast; do \
	  $(ORFS) $(BACKEND) FLOW_VARIANT=$(HANDOFF) CORNERS=$$corner run RUN_SCRIPT=$(CURDIR)/flow/views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner UOQ_VIEWS=$(abspath $(VIEWS)) $(SEQ_ARGS) \
	    UOQ_VIEWS_SOURCE=$(abspath $(HANDOFF_RESULTS)) UOQ_VIEWS_SDC=$(abspath $(VIEWS_SDC)); \
	done
	for mode in $(VIEWS_MODES); do \
	  $(ORFS) $(BACKEND) FLOW_VARIANT=$(HANDOFF) run RUN_SCRIPT=$(CURDIR)/flow/views_sdc.tcl \
	    RUN_LOG_NAME_STEM=views_sdc_$$mode UOQ_VIEWS=$(abspath $(VIEWS)) UOQ_VIEWS_MODE=$$mode $(SEQ_ARGS) \
	    UOQ_VIEWS_SOURCE=$(abspath $(HANDOFF_RESULTS)) UOQ_VIEWS_SDC_DIR=$(CURDIR)/constraints; \
	done
	cp $(HANDOFF_RESULTS)/6_final.gds $(VIEWS)/uoq.gds
	cp $(HANDOFF_RESULTS)/6_final.v $(VIEWS)/uoq.v
	cp constraints/*.sdc $(VIEWS)/constraints/
	cp $(BUMPS) $(VIEWS)/
	python3 scripts/ir_report.py $(IR_REPORT)/report.json $(VIEWS)/ir_drop.rpt
	cp -r $(IR_REPORT)/ir $(VIEWS)/
	@ls -l $(VIEWS)

# Each view read back as the integrating level reads it: the GDS by KLayout,
# the abstract by OpenROAD, the netlist, parasitics, constraints and timing
# models by OpenSTA, and the bump view and drop report parsed. One PASS or
# FAIL line per view, and a view whose check did not run to its end fails.
VIEWS_CHECK  = $(VIEWS)/check
VIEWS_LINES := gds lef netlist spef_slow spef_fast $(addprefix sdc_,$(VIEWS_MODES)) \
               liberty_slow liberty_fast bumps ir_drop
KIT_LAYERS  := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
CHECK_VIEWS  = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl $(SEQ_ARGS) \
                 UOQ_VIEWS=$(abspath $(VIEWS)) UOQ_CHECK_DIR=$(abspath $(VIEWS_CHECK))

.PHONY: check-views
check-views: $(SEQ_LIBS)
	rm -rf $(VIEWS_CHECK)
	@mkdir -p $(VIEWS_CHECK)
	klayout -zz -rd views=$(VIEWS) -rd layers=$(KIT_LAYERS) -rd floorplan=flow/floorplan.mk \
	  -r scripts/check_views.py > $(VIEWS_CHECK)/layout.log 2>&1 || true
	$(CHECK_VIEWS) RUN_LOG_NAME_STEM=check_views_abstract UOQ_CHECK_STEP=abstract \
	  > $(VIEWS_CHECK)/abstract.log 2>&1 || true
	for mode in $(VIEWS_MODES); do \
	  $(CHECK_VIEWS) RUN_LOG_NAME_STEM=check_views_$$mode UOQ_CHECK_STEP=timing UOQ_CHECK_MODE=$$mode \
	    > $(VIEWS_CHECK)/timing_$$mode.log 2>&1 || true; \
	done
	for corner in slow fast; do \
	  UOQ_VIEWS=$(VIEWS) UOQ_CHECK_DIR=$(VIEWS_CHECK) UOQ_CHECK_CORNER=$$corner \
	    sta -no_init -no_splash -exit scripts/check_models.tcl > $(VIEWS_CHECK)/liberty_$$corner.log 2>&1 || true; \
	done
	@sed -n '/^Timing model/,/^[A-Z]\{4\}  /p' $(VIEWS_CHECK)/liberty_slow.log $(VIEWS_CHECK)/liberty_fast.log
	@echo
	@failed=0; \
	for view in $(VIEWS_LINES); do \
	  line=$$(grep -h "^\(PASS\|FAIL\)  $$view " $(VIEWS_CHECK)/*.log | head -n 1 || true); \
	  if [ -z "$$line" ]; then line=$$(printf "FAIL  %-13s no result, see the logs in %s" $$view $(VIEWS_CHECK)); fi; \
	  echo "$$line"; \
	  case "$$line" in PASS*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	if [ $$failed -gt 0 ]; then echo "VIEWS CHECK FAIL: $$failed of $(words $(VIEWS_LINES)) views"; exit 1; fi; \
	echo "VIEWS CHECK PASS: $(words $(VIEWS_LINES)) views"

# The same check must fail on an abstract with an obstruction over the
# keep-out and a pin left out. The other views are links to the good ones.
BAD_VIEWS := tests/cases/views_bad_lef.tcl
.PHONY: check-views-bad
check-views-bad:
	rm -rf $(VIEWS)-bad
	@mkdir -p $(VIEWS)-bad
	for view in $(filter-out %/check %/uoq.lef,$(wildcard $(abspath $(VIEWS))/*)); do \
	  ln -s $$view $(VIEWS)-bad/; \
	done
	tclsh $(BAD_VIEWS) $(VIEWS)/uoq.lef $(VIEWS)-bad/uoq.lef
	@if $(MAKE) --no-print-directory check-views VIEWS=$(VIEWS)-bad > $(VIEWS)-bad.log 2>&1; then \
	  echo "check-views passed the views edited by $(BAD_VIEWS)"; exit 1; fi
	@grep "^FAIL  lef " $(VIEWS)-bad.log
	@for fault in "missing fetch_valid" "over the keep-out on M3"; do \
	  grep -q "^FAIL  lef .*$$fault" $(VIEWS)-bad.log || \
	    { echo "check-views missed the fault: $$fault"; exit 1; }; done
	@echo "check-views failed on $(BAD_VIEWS) as it must"

# Worst path of each class (start unit to end unit) at SS for setup and FF
# for hold, on the hand-off layout with its extracted parasitics, in each
# mode. A report for runs/, not a check: sign-off judges the slack.
PATHS_MODES ?= func shift mbist

.PHONY: paths
paths: $(HANDOFF_STAGE) $(SEQ_LIBS)
	for mode in $(PATHS_MODES); do \
	  $(ORFS) $(BACKEND) FLOW_VARIANT=$(HANDOFF) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl $(SEQ_ARGS) \
	    RUN_LOG_NAME_STEM=paths_$$mode UOQ_DATABASE=$(abspath $(HANDOFF_RESULTS))/6_final.odb \
	    UOQ_SDC=$(abspath constraints/uoq_$$mode.sdc); \
	done

# ============================================================================
# Checks
# ============================================================================

# CI gate: the flow through global placement, its constraints and supplies
.PHONY: ci-place
ci-place: global_place check-bumps
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(RESULTS)/3_3_place_gp.odb

# Setup slack by unit after global placement, in functional mode
.PHONY: report-place
report-place: global_place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	  UOQ_STAGE=3_3_place_gp UOQ_SDC=$(CURDIR)/constraints/uoq_func.sdc

# Floorplan and scan targets on a placed database
DATABASE ?= $(RESULTS)/3_place.odb
.PHONY: check-floorplan
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  UOQ_DATABASE=$(abspath $(DATABASE)) UOQ_CHECK_EDIT=$(UOQ_CHECK_EDIT)

# The same check must fail on a database with known faults
BAD_FLOORPLAN := tests/cases/check_floorplan_bad.tcl
.PHONY: check-floorplan-bad
check-floorplan-bad: global_place
	@if $(MAKE) --no-print-directory check-floorplan UOQ_CHECK_EDIT=$(CURDIR)/$(BAD_FLOORPLAN) \
	    DATABASE=$(RESULTS)/3_3_place_gp.odb \
	    > $(WORK)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed a database edited by $(BAD_FLOORPLAN)"; exit 1; fi
	@for item in macro_orientation pin_sides keepout_cells keepout_wires routing_layers; do \
	  grep "^FAIL  $$item" $(WORK)/check_floorplan_bad.log || \
	    { echo "check-floorplan missed the fault in $$item"; exit 1; }; done
	@echo "check-floorplan failed on $(BAD_FLOORPLAN) as it must"

# ============================================================================
# Continuous integration
# ============================================================================

# The README's test command. The function checks and the flow through global
# placement are independent, so 'make -j2 ci' runs them side by side.
SIGNOFF    ?= signoff
CI_CHECKS  := lock,design,bench,coverage,mutants
CI_CORES   ?= 4

.PHONY: ci ci-function ci-early
ci: ci-function ci-early check-floorplan-bad sim-bist-map sim-bist-map-bad

ci-function:
	$(SIGNOFF) run signoff/uoq.toml -j $(CI_CORES) --only $(CI_CHECKS) --out build/signoff/ci

ci-early: ci-place
	$(SIGNOFF) run signoff/uoq.toml -j $(CI_CORES) --early $(RESULTS)/3_3_place_gp.odb \
	  --out build/signoff/early

include tests/sim.mk

# ============================================================================
# Sign-off
# ============================================================================

# The whole block from a clean checkout to GDS and through the ECO stage
# (HANDOFF=base stops at the routed block), the sign-off command, the
# hand-off views and the project's own checks on the final database and
# netlist. It takes hours.
# Every check runs even when one before it fails, and the target fails if
# any of them did.
SIGNOFF_CORES ?= 8

# A configuration's first sign-off writes its figures into runs/signoff.csv
# (SIGNOFF_FLAGS=--record); every later one compares them
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: $(HANDOFF_STAGE) check-bumps
	@failed=""; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(HANDOFF) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out build/signoff/$(SIGNOFF_NAME) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check-views"; \
	$(MAKE) --no-print-directory check-floorplan DATABASE=$(HANDOFF_RESULTS)/6_final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory sim SIM_DATABASE=$(HANDOFF_RESULTS)/6_final.odb || failed="$$failed sim"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

# The release bars on the hand-off, with nothing open, after make signoff
.PHONY: release
release: $(HANDOFF_STAGE) check-bumps
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -D variant=$(HANDOFF) --release -j $(SIGNOFF_CORES) \
	  --out build/signoff/$(SIGNOFF_NAME)_release

.PHONY: clean
clean:
	rm -rf $(WORK)

.PHONY: FORCE
FORCE:
