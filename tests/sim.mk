# ============================================================================
# sim.mk : scan, TAP, BIST and start-up simulations of the netlist, and the
#          BIST fault map on the RTL
# ============================================================================

FLOW_HOME ?= /opt/orfs/flow

SIM_DIR     := build/sim
SIM_RESULTS := build/flow/results/asap7/uoq/base
SIM_KIT     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Bench, RTL and models of the checkout, or of a patched copy (SIM_TREE).
# Rules depend on the copy's stamp, not on its files, because make writes
# the stamp after the files.
SIM_TREE      := .
SIM_SOURCE    := $(patsubst ./%,%,$(SIM_TREE:%/=%)/)
SIM_RTL_FILES := rtl/uoq_pkg.sv $(filter-out rtl/uoq_pkg.sv,$(sort $(wildcard rtl/*.sv)))

sim_inputs = $(if $(SIM_SOURCE),$(patsubst $(SIM_SOURCE)%,$(SIM_TREE)/patched,$(1)),$(1))

SIM_BENCH   := $(SIM_SOURCE)tests/sim/uoq_sim_tb.sv
SIM_MACRO   := $(SIM_SOURCE)model/fakeregfile_64x64.v
SIM_GATE    := $(SIM_SOURCE)model/ICGx1_ASAP7_75t_L.sv
SIM_CELLS   := $(SIM_DIR)/cells/asap7.v
SIM_RTL     := $(addprefix $(SIM_SOURCE),$(SIM_RTL_FILES))
SIM_RUN     := tests/sim/run.sh
SIM_TRACE   := python3 tests/sim/scan_chains.py
SIM_COMPILE := iverilog -g2012 -s uoq_sim_tb

# The newest database that holds the scan chains, unless one is named
SIM_STAGES := 3_3_place_gp 3_place 4_cts 5_route 6_final
ifndef SIM_DATABASE
SIM_DATABASE := $(firstword $(shell ls -t $(SIM_STAGES:%=$(SIM_RESULTS)/%.odb) 2>/dev/null))
endif

.PHONY: sim sim-scan sim-tap sim-bist sim-start sim-database
.PHONY: sim-bad sim-scan-bad sim-tap-bad sim-bist-bad sim-start-bad
.PHONY: sim-bist-map sim-bist-map-bad

sim: sim-scan sim-tap sim-bist sim-bist-map sim-start

sim-bad: sim-scan-bad sim-tap-bad sim-bist-bad sim-bist-map-bad sim-start-bad

# ============================================================================
# Models and netlists
# ============================================================================

# Kit cell models renamed for every Vt. The specify blocks and the gates
# that only serve their timing checks are dropped, which halves the run
# time. Flop and latch outputs get 10 ps, so that a flop behind a longer
# clock branch never takes its neighbour's new value at the same edge.
SIM_KIT_FILES := $(foreach file,AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 \
                   SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101,$(SIM_KIT)/asap7sc7p5t_$(file).v)

$(SIM_CELLS): $(SIM_KIT_FILES) tests/sim.mk
	@mkdir -p $(@D)
	for vt in R L SL; do \
	  sed -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' \
	      -e 's/delayed_\([A-Za-z0-9]*\)/\1/g' \
	      -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	      -e 's/^\(\s*\)buf (\(QN\?\),/\1buf #0.01 (\2,/' \
	      $(SIM_KIT_FILES) || exit 1; \
	done > $@
	test $$(grep -c '^endmodule' $@) -eq $$((3 * $$(cat $(SIM_KIT_FILES) | grep -c '^module')))

sim-database:
	@test -n "$(SIM_DATABASE)" || \
	  { echo "FAIL  sim_netlist  no database with scan chains in $(SIM_RESULTS)"; exit 1; }
	@echo "Simulating the netlist of $(SIM_DATABASE)"

# $(1) edit script of a bad-input case, or nothing
define sim_netlist
@mkdir -p $(@D)
UOQ_SIM_DATABASE=$(SIM_DATABASE) UOQ_SIM_EDIT=$(1) UOQ_SIM_NETLIST=$@ \
  openroad -no_init -no_splash -threads 1 -exit tests/sim/netlist.tcl > $(@D)/netlist.log 2>&1 || \
  { tail -n 20 $(@D)/netlist.log; echo "FAIL  sim_netlist  see $(@D)/netlist.log"; exit 1; }
endef

SIM_CASES := scan_break scan_enable_off tap_tdo_en_high
.SECONDARY: $(SIM_DIR)/netlist/uoq.v $(SIM_CASES:%=$(SIM_DIR)/%/uoq.v)

$(SIM_DIR)/netlist/uoq.v: $(SIM_DATABASE) tests/sim/netlist.tcl | sim-database
	$(call sim_netlist,)

$(SIM_DIR)/%/uoq.v: $(SIM_DATABASE) tests/sim/netlist.tcl tests/cases/%.tcl | sim-database
	$(call sim_netlist,$(CURDIR)/tests/cases/$*.tcl)

# $(1) design and model files, $(2) bench if not SIM_BENCH
define sim_compile
@mkdir -p $(@D)
$(SIM_COMPILE) -o $@ $(1) $(or $(2),$(SIM_BENCH)) > $(@D)/compile.log 2>&1 || \
  { grep -v '^.*: sorry: constant selects' $(@D)/compile.log | tail -n 20; \
    echo "FAIL  sim_compile  see $(@D)/compile.log"; exit 1; }
endef

$(SIM_DIR)/%/sim.vvp: $(SIM_DIR)/%/uoq.v $(SIM_CELLS) $(call sim_inputs,$(SIM_MACRO) $(SIM_BENCH))
	$(call sim_compile,$(SIM_CELLS) $(SIM_MACRO) $<)

$(SIM_DIR)/rtl/sim.vvp: $(call sim_inputs,$(SIM_RTL) $(SIM_MACRO) $(SIM_GATE) $(SIM_BENCH))
	$(call sim_compile,$(SIM_RTL) $(SIM_MACRO) $(SIM_GATE))

# ============================================================================
# Simulations
# ============================================================================

# Scan shift through all eight chains, lengths and inversions from the trace
sim-scan: $(SIM_DIR)/netlist/sim.vvp
	$(SIM_TRACE) $(SIM_DIR)/netlist/uoq.v $(SIM_DIR)/netlist/chains.args
	$(SIM_RUN) $(SIM_DIR)/netlist/scan.log vvp -n $< +test=scan $$(cat $(SIM_DIR)/netlist/chains.args)

# IDCODE, BYPASS, unused codes, Capture-IR and tap_tdo_en
sim-tap: $(SIM_DIR)/netlist/sim.vvp
	$(SIM_RUN) $(SIM_DIR)/netlist/tap.log vvp -n $< +test=tap

# March C- started and read through the TAP
sim-bist: $(SIM_DIR)/netlist/sim.vvp
	$(SIM_RUN) $(SIM_DIR)/netlist/bist.log vvp -n $< +test=bist

# Four-state start-up on the RTL and on the netlist
sim-start: $(SIM_DIR)/rtl/sim.vvp $(SIM_DIR)/netlist/sim.vvp
	$(SIM_RUN) $(SIM_DIR)/rtl/start.log vvp -n $(SIM_DIR)/rtl/sim.vvp +test=start
	$(SIM_RUN) $(SIM_DIR)/netlist/start.log vvp -n $(SIM_DIR)/netlist/sim.vvp +test=start

# ============================================================================
# Bad inputs, each of which must fail its check
# ============================================================================

# $(1) log, $(2) command, $(3) text that its FAIL line must hold
define sim_expect_fail
@mkdir -p $(dir $(1))
@if $(2) > $(1) 2>&1; then \
  cat $(1); echo "FAIL  $@  the check passed a bad input"; exit 1; fi
@grep '^FAIL  ' $(1) | grep -qF -- '$(strip $(3))' || \
  { cat $(1); echo "FAIL  $@  the check failed, but not with '$(strip $(3))'"; exit 1; }
@echo "PASS  $@  failed as it must: $$(grep '^FAIL  ' $(1) | head -n 1)"
endef

# A broken link stops the trace, and a flop without scan enable the shift
sim-scan-bad: $(SIM_DIR)/scan_break/uoq.v $(SIM_DIR)/scan_enable_off/sim.vvp
	$(call sim_expect_fail,$(SIM_DIR)/scan_break/trace.log,\
	  $(SIM_TRACE) $(SIM_DIR)/scan_break/uoq.v $(SIM_DIR)/scan_break/chains.args,\
	  chain 2 broken)
	$(SIM_TRACE) $(SIM_DIR)/scan_enable_off/uoq.v $(SIM_DIR)/scan_enable_off/chains.args
	$(call sim_expect_fail,$(SIM_DIR)/scan_enable_off/result.log,\
	  $(SIM_RUN) $(SIM_DIR)/scan_enable_off/scan.log vvp -n $(SIM_DIR)/scan_enable_off/sim.vvp \
	  +test=scan $$(cat $(SIM_DIR)/scan_enable_off/chains.args),\
	  chain 5:)

sim-tap-bad: $(SIM_DIR)/tap_tdo_en_high/sim.vvp
	$(call sim_expect_fail,$(SIM_DIR)/tap_tdo_en_high/result.log,\
	  $(SIM_RUN) $(SIM_DIR)/tap_tdo_en_high/tap.log vvp -n $< +test=tap,\
	  tap_tdo_en is 1 in)

# One stuck cell in u_uopq1 bank 2: the run fails the BIST, and its fail
# flags must name exactly that macro (bit 12, 0x1000)
SIM_STUCK := +stuck_macro=u_uopq1.u_bank2.u_ram

$(SIM_DIR)/stuck/sim.vvp: $(SIM_DIR)/netlist/uoq.v $(SIM_CELLS) tests/cases/fakeregfile_64x64_stuck.sv $(call sim_inputs,$(SIM_BENCH))
	$(call sim_compile,$(SIM_CELLS) tests/cases/fakeregfile_64x64_stuck.sv $<)

sim-bist-bad: $(SIM_DIR)/stuck/sim.vvp
	$(call sim_expect_fail,$(SIM_DIR)/stuck/result.log,\
	  $(SIM_RUN) $(SIM_DIR)/stuck/bist.log vvp -n $< +test=bist $(SIM_STUCK),\
	  fail flags 0x1000 (u_uopq1 bank 2))
	$(SIM_RUN) $(SIM_DIR)/stuck/bist_expected.log vvp -n $< +test=bist $(SIM_STUCK) +expect_fail=1000

# ============================================================================
# BIST fault map on the RTL
# ============================================================================

# The sign-off bench runs on the fault-free macro model and does not reach
# inside the block, so no run of it can set a fail flag, and a flag that
# never sets looks the same as one that works. Here the RTL runs with the
# stuck-cell model, once for each of the 14 macros with that macro's cell
# stuck, and each run must capture exactly that macro's flag in the MBIST
# register (interface, 4.2: flag 0 is u_byteq0 bank 0, flag 13 u_uopq1
# bank 3).
SIM_MAP_MACROS := u_byteq0.u_bank0 u_byteq0.u_bank1 u_byteq0.u_bank2 \
                  u_byteq1.u_bank0 u_byteq1.u_bank1 u_byteq1.u_bank2 \
                  u_uopq0.u_bank0 u_uopq0.u_bank1 u_uopq0.u_bank2 u_uopq0.u_bank3 \
                  u_uopq1.u_bank0 u_uopq1.u_bank1 u_uopq1.u_bank2 u_uopq1.u_bank3

# $(1) compiled bench, $(2) folder for the logs; one run per macro, then a
# verdict line over all 14
define sim_bist_map
@mkdir -p $(2)
@failed=0; missed=""; flag=0; \
for macro in $(SIM_MAP_MACROS); do \
  expected=$$(printf '%04x' $$((1 << flag))); \
  line=$$($(SIM_RUN) $(2)/bist_flag$$flag.log vvp -n $(1) +test=bist \
          +stuck_macro=$$macro.u_ram +expect_fail=$$expected) || \
    { failed=$$((failed + 1)); missed="$$missed $$flag"; }; \
  echo "flag $$flag, $$macro stuck: $$line"; \
  flag=$$((flag + 1)); \
done; \
if [ $$flag -ne 14 ]; then \
  echo "FAIL  sim_bist_map  $$flag macros listed, expected 14"; exit 1; \
elif [ $$failed -ne 0 ]; then \
  echo "FAIL  sim_bist_map  $$failed of 14 runs did not capture exactly the flag of their stuck macro (missed flags$$missed)"; exit 1; \
else \
  echo "PASS  sim_bist_map  14 of 14 runs captured exactly the flag of their stuck macro"; \
fi
endef

$(SIM_DIR)/rtl_stuck/sim.vvp: $(call sim_inputs,$(SIM_RTL) $(SIM_GATE) $(SIM_BENCH)) tests/cases/fakeregfile_64x64_stuck.sv
	$(call sim_compile,$(SIM_RTL) tests/cases/fakeregfile_64x64_stuck.sv $(SIM_GATE))

sim-bist-map: $(SIM_DIR)/rtl_stuck/sim.vvp
	$(call sim_bist_map,$<,$(SIM_DIR)/rtl_stuck)

# The same runs on a compiled bench that is named, for the bad inputs
.PHONY: sim-bist-map-run
sim-bist-map-run:
	@test -f "$(SIM_MAP_BENCH)" || { echo "FAIL  sim_bist_map  no bench '$(SIM_MAP_BENCH)'"; exit 1; }
	$(call sim_bist_map,$(SIM_MAP_BENCH),$(dir $(SIM_MAP_BENCH)))

# Bad inputs: the RTL with micro-op queue 1's compare removed, or tied to 0.
# Icarus leaves the unassigned flags unknown, which reaches tap_tdo in every
# run; a two-state simulator or synthesis may give them 0 instead, as the
# second case does, and then only the four runs of that queue fail.
SIM_MAP_CASES := bist_uopq1_dropped bist_uopq1_zero

$(SIM_MAP_CASES:%=$(SIM_DIR)/%/uoq_mbist.sv): $(SIM_DIR)/%/uoq_mbist.sv: $(call sim_inputs,$(SIM_SOURCE)rtl/uoq_mbist.sv) tests/cases/%.patch
	@mkdir -p $(@D)
	patch -s -o - $(SIM_SOURCE)rtl/uoq_mbist.sv tests/cases/$*.patch > $@

$(SIM_MAP_CASES:%=$(SIM_DIR)/%/sim.vvp): $(SIM_DIR)/%/sim.vvp: $(SIM_DIR)/%/uoq_mbist.sv $(call sim_inputs,$(SIM_RTL) $(SIM_GATE) $(SIM_BENCH)) tests/cases/fakeregfile_64x64_stuck.sv
	$(call sim_compile,$(filter-out $(SIM_SOURCE)rtl/uoq_mbist.sv,$(SIM_RTL)) $< tests/cases/fakeregfile_64x64_stuck.sv $(SIM_GATE))

sim-bist-map-bad: $(SIM_MAP_CASES:%=$(SIM_DIR)/%/sim.vvp)
	$(call sim_expect_fail,$(SIM_DIR)/bist_uopq1_dropped/result.log,\
	  $(MAKE) --no-print-directory sim-bist-map-run SIM_MAP_BENCH=$(SIM_DIR)/bist_uopq1_dropped/sim.vvp,\
	  14 of 14 runs)
	$(call sim_expect_fail,$(SIM_DIR)/bist_uopq1_zero/result.log,\
	  $(MAKE) --no-print-directory sim-bist-map-run SIM_MAP_BENCH=$(SIM_DIR)/bist_uopq1_zero/sim.vvp,\
	  4 of 14 runs did not capture exactly the flag of their stuck macro (missed flags 10 11 12 13))

# The RTL with the fetch_pick register's reset taken out
$(SIM_DIR)/start_lost_reset/uoq_steer.sv: $(call sim_inputs,$(SIM_SOURCE)rtl/uoq_steer.sv) tests/cases/start_lost_reset.patch
	@mkdir -p $(@D)
	patch -s -o - $(SIM_SOURCE)rtl/uoq_steer.sv tests/cases/start_lost_reset.patch > $@

$(SIM_DIR)/start_lost_reset/sim.vvp: $(SIM_DIR)/start_lost_reset/uoq_steer.sv $(call sim_inputs,$(SIM_RTL) $(SIM_MACRO) $(SIM_BENCH))
	$(call sim_compile,$(filter-out $(SIM_SOURCE)rtl/uoq_steer.sv,$(SIM_RTL)) $< $(SIM_MACRO) $(SIM_GATE))

sim-start-bad: $(SIM_DIR)/start_lost_reset/sim.vvp
	$(call sim_expect_fail,$(SIM_DIR)/start_lost_reset/result.log,\
	  $(SIM_RUN) $(SIM_DIR)/start_lost_reset/start.log vvp -n $< +test=start,\
	  unknown control output)
