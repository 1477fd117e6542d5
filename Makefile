# spm_cache: synthesis, layout, equivalence and sign-off

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
MAKEFLAGS += --no-builtin-rules

FLOW_HOME ?= /opt/orfs/flow
include tools/tools.mk
include tools/checks.mk

TOP := spm_cache
SIGNOFF_CONFIG := signoff/spm_cache.toml
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# On the team's machines build/ is a link into /var/cache. A fresh checkout has
# neither, so a plain folder is made, or the link's target if it dangles.
BUILD := build
$(shell if [ -L $(BUILD) ]; then mkdir -p "$$(readlink $(BUILD))"; else mkdir -p $(BUILD); fi)

# Content stamps
# A stamp holds the sha256 of a stage's inputs and settings and is rewritten only
# when that changes, so a stage is redone when its inputs change, whatever their dates.
STAMPS := $(BUILD)/stamps

define content_stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.next
	@if cmp -s $$@.next $$@; then rm $$@.next; else mv $$@.next $$@; fi
endef

.PHONY: FORCE
FORCE:

# Synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := constraints/flow.sdc
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

$(eval $(call content_stamp,synth,$(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE)))

define synthesize
rm -rf $(1)
mkdir -p $(1)
SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_SDC=$(SYNTH_SDC) SYNTH_SOURCES="$(2)" \
  $(SYNTH) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
python3 scripts/cell_counts.py $(1)/$(TOP).v --top $(TOP) | tee $(1)/counts.txt
endef

$(NETLIST): $(STAMPS)/synth
	$(call synthesize,$(SYNTH_DIR),$(RTL))

.PHONY: synth
synth: $(NETLIST)

# The floorplan script is generated from the netlist and committed. The outline, pins and
# macro places are frozen since release 1.2, so only the grid and the bump feed points are
# written again, on the committed outline.
.PHONY: floorplan-script
floorplan-script: $(NETLIST)
	python3 flow/floorplan.py --netlist $(NETLIST) --outline flow/floorplan.tcl

# Layout
LAYOUT_DIR := $(BUILD)/pnr
RESULTS := $(LAYOUT_DIR)/results/asap7/$(TOP)/base
FLOW_FILES := $(filter-out flow/eco%,$(sort $(wildcard flow/*)))
FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
        WORK_HOME=$(CURDIR)/$(LAYOUT_DIR) NETLIST=$(CURDIR)/$(NETLIST) SDC=$(CURDIR)/$(SYNTH_SDC)

# The floorplan puts the pins where release 1.2 has them (RELEASE_PINS_DEF in flow/config.mk).
RELEASE_PINS := release/1.2/pins_outline.def

$(eval $(call content_stamp,floorplan,$(NETLIST) $(CONSTRAINTS) $(FLOW_FILES) $(RELEASE_PINS) tools/tools.mk))
$(eval $(call content_stamp,place,$(RESULTS)/2_floorplan.odb $(CONSTRAINTS) $(FLOW_FILES) tools/tools.mk))
$(eval $(call content_stamp,cts,$(RESULTS)/3_place.odb $(CONSTRAINTS) $(FLOW_FILES) tools/tools.mk))
$(eval $(call content_stamp,groute,$(RESULTS)/4_cts.odb $(CONSTRAINTS) $(FLOW_FILES) tools/tools.mk))
$(eval $(call content_stamp,route,$(RESULTS)/5_1_grt.odb $(CONSTRAINTS) $(FLOW_FILES) tools/tools.mk))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SYNTH_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(STAMPS)/place
	$(FLOW) do-place

$(RESULTS)/4_cts.odb: $(STAMPS)/cts
	$(FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/groute
	$(FLOW) do-grt

# The final DEF and netlist are the ones that the flow's finish step writes, so they are marked
# newer than the database and never exported again by the rule below.
$(RESULTS)/5_route.odb $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds &: $(STAMPS)/route
	$(FLOW) do-route do-finish do-gds
	touch $(RESULTS)/6_final.def $(RESULTS)/6_final.v

# DEF and Verilog of a stage, for sign-off and the equivalence check
$(RESULTS)/%.def $(RESULTS)/%.v: $(RESULTS)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$(RESULTS)/$*.def LAYOUT_NETLIST=$(RESULTS)/$*.v \
	  $(LAYOUT) scripts/export_layout.tcl > $(RESULTS)/$*.export.log 2>&1 || { tail -20 $(RESULTS)/$*.export.log; exit 1; }

.PHONY: floorplan place cts groute route
floorplan: $(RESULTS)/2_floorplan.def
place: $(RESULTS)/3_place.def
cts: $(RESULTS)/4_cts.def
groute: $(RESULTS)/5_1_grt.def
STAGE_DEFS := $(foreach stage,2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final,$(RESULTS)/$(stage).def)
route: $(STAGE_DEFS)

# The released layout, on which every check after layout runs
FINAL := $(RESULTS)/6_final

# The flow's own logs must show no unconstrained endpoint, no constraint that
# matches nothing, no illegal macro and no unconnected supply.
.PHONY: flow-log
flow-log: $(RESULTS)/3_place.odb
	python3 scripts/check_flow_log.py --patterns tools/flow_log_patterns.txt $(LAYOUT_DIR)/logs/asap7/$(TOP)/base

# Equivalence of a netlist of the flow with its RTL: the placed layout in CI,
# the final layout in make signoff
EQUIV_NETLIST ?= $(RESULTS)/3_place.v
EQUIV_RTL ?= $(RTL)
EQUIV_SYNTH_DIR ?= $(SYNTH_DIR)
EQUIV_DIR := $(BUILD)/equiv

.PHONY: equivalence
equivalence: $(EQUIV_NETLIST) $(EQUIV_SYNTH_DIR)/$(TOP).v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(call EQUIV_REFERENCE,$(EQUIV_DIR)/in)
	python3 scripts/drop_outputs.py $(EQUIV_NETLIST) $(EQUIV_DIR)/scan_out_dropped.v --top $(TOP) --port scan_out
	python3 scripts/merge_gate_copies.py $(EQUIV_DIR)/scan_out_dropped.v $(EQUIV_DIR)/gates_merged.v --top $(TOP) \
	  --liberty $(EQUIV_LIBS)
	python3 scripts/register_names.py $(EQUIV_DIR)/gates_merged.v $(EQUIV_DIR)/in/netlist.v --reference $(EQUIV_SYNTH_DIR)/$(TOP).v
	cp -r $(EQUIV_SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call EQUIV_RUN,$(EQUIV_DIR))

# Sign-off
.PHONY: early bench signoff
early: $(RESULTS)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def

BENCH_CHECKS ?= lock,design,bench,mutants,coverage
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench

# The own checks run first, each to the end, and the sign-off command after them. Its
# memory allows no other layout job beside it. The SRAM clock pins are measured last, on
# its parasitics.
SIGNOFF_CHECKS := equivalence scan-shift atpg pattern-sim reset-xcheck probe-netlist slvt-share clock-report spare-check \
                  workload-power ir-shifted

# SIGNOFF_OPTIONS=--record renews runs/signoff.csv after a change that moves the figures.
signoff: $(STAGE_DEFS)
	failed=; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check EQUIV_NETLIST=$(FINAL).v SCAN_NETLIST=$(FINAL).v || failed="$$failed $$check"; \
	done; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory sram-clock SRAM_CLOCK_SIGNOFF=$(BUILD)/signoff/$(TOP) || failed="$$failed sram-clock"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

# Scan chains of a layout netlist: the chain map with its rules, and a shift
# simulation through every chain
SCAN_NETLIST ?= $(RESULTS)/3_place.v
CHAIN_MAP := $(BUILD)/scan_chains.tsv
CELL_MODELS := sim/macros/fakeram_256x128.v sim/macros/fakeregfile_64x64.v sim/cells/ICGx1_ASAP7_75t_L.sv

.PHONY: scan-chains scan-shift
scan-chains: $(SCAN_NETLIST)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --map $(CHAIN_MAP)

scan-shift: scan-chains
	python3 scripts/scan_shift.py $(SCAN_NETLIST) --map $(CHAIN_MAP) --liberty $(SLOW_LIBS) $(SLOW_SLVT_LIBS) \
	  --model $(CELL_MODELS) --out $(BUILD)/scan_shift --simulate "$(SCAN_SIMULATE)"

# Scan design rules of a layout netlist, its chains held against the map traced from its
# DEF, and each rule seen to fail on a netlist with one planted fault. The capture
# constraints may mask no clk observe point.
SCAN_DEF ?= $(SCAN_NETLIST:.v=.def)
SCAN_RULES_DIR := $(BUILD)/scan_rules
DEF_CHAIN_MAP := $(SCAN_RULES_DIR)/$(notdir $(SCAN_DEF:.def=))_chains.tsv
SCAN_RULES = python3 scripts/scan_rules.py --liberty $(SLOW_LIBS) $(SLOW_SLVT_LIBS) --macro-liberty $(MACRO_LIBS) \
             --map $(DEF_CHAIN_MAP)
PLANTED_CASES := clocks_logic clocks_gate resets loops chains_order chains_polarity

$(DEF_CHAIN_MAP): $(SCAN_DEF)
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --def $(SCAN_DEF) --map $@

.PHONY: scan-rules scan-rules-planted capture-exceptions
scan-rules: $(SCAN_NETLIST) $(DEF_CHAIN_MAP)
	$(SCAN_RULES) $(SCAN_NETLIST) --report $(SCAN_RULES_DIR)/clocks.tsv

scan-rules-planted: $(SCAN_NETLIST) $(DEF_CHAIN_MAP)
	python3 scripts/plant_netlist.py $(SCAN_NETLIST) --out $(SCAN_RULES_DIR)/planted
	failed=; \
	for case in $(PLANTED_CASES); do \
	  $(SCAN_RULES) $(SCAN_RULES_DIR)/planted/$$case.v --expect $${case%%_*} || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "scan-rules-planted: not failed as planted:$$failed"; exit 1; fi

capture-exceptions:
	python3 scripts/capture_exceptions.py constraints/capture.sdc
	mkdir -p $(SCAN_RULES_DIR)
	{ cat constraints/capture.sdc; echo "set_multicycle_path -setup 2 -from [get_clocks clk] -to [get_clocks clk]"; } \
	  > $(SCAN_RULES_DIR)/capture_planted.sdc
	python3 scripts/capture_exceptions.py $(SCAN_RULES_DIR)/capture_planted.sdc --expect-masked 1

# Scan test patterns of a layout netlist: the scan rules first, then the chain test and
# the stuck-at and transition sets with their fault tables and coverage report. The run is
# pinned to its seed and thread count, so it repeats exactly.
ATPG_NETLIST ?= $(FINAL).v
ATPG_DIR ?= $(BUILD)/atpg
ATPG_SEED ?= 1
ATPG_THREADS ?= 8
ATPG_OPTIONS ?=
ATPG_MAP = $(SCAN_RULES_DIR)/$(notdir $(ATPG_NETLIST:.v=))_chains.tsv

.PHONY: atpg
atpg: $(ATPG_NETLIST)
	$(MAKE) --no-print-directory scan-rules SCAN_NETLIST=$(ATPG_NETLIST)
	rm -rf $(ATPG_DIR) && mkdir -p $(ATPG_DIR)
	python3 atpg/generate.py $(ATPG_NETLIST) --chains $(ATPG_MAP) --out $(ATPG_DIR) --build $(BUILD)/atpg_simulator \
	  --seed $(ATPG_SEED) --threads $(ATPG_THREADS) $(ATPG_OPTIONS) > $(ATPG_DIR)/generate.log 2>&1 \
	  || { tail -30 $(ATPG_DIR)/generate.log; exit 1; }
	sed -n '/^== /,/^largest causes/p' $(ATPG_DIR)/report.txt | grep -v '^largest'

# CI's short run: the generator on the placed netlist for a fixed sample of faults, and the
# gate-level run of the patterns it wrote
.PHONY: atpg-ci
atpg-ci: $(RESULTS)/3_place.v
	$(MAKE) --no-print-directory atpg ATPG_NETLIST=$(RESULTS)/3_place.v ATPG_DIR=$(BUILD)/atpg_ci ATPG_THREADS=4 \
	  ATPG_OPTIONS="--sample 2000"
	$(MAKE) --no-print-directory pattern-sim ATPG_NETLIST=$(RESULTS)/3_place.v ATPG_DIR=$(BUILD)/atpg_ci PATTERN_DIR=$(BUILD)/pattern_sim_ci PATTERN_JOBS=4
	$(MAKE) --no-print-directory pattern-planted ATPG_NETLIST=$(RESULTS)/3_place.v ATPG_DIR=$(BUILD)/atpg_ci PATTERN_DIR=$(BUILD)/pattern_sim_ci

# Scan patterns applied to a layout netlist through its ports, each set in
# chunks side by side. The sets come from the pattern generator and carry the
# sum of the netlist they were made for.
PATTERN_SETS ?= $(ATPG_DIR)/chain.pat $(ATPG_DIR)/stuck_at.pat $(ATPG_DIR)/transition.pat
PATTERN_JOBS ?= 6
PATTERN_DIR ?= $(BUILD)/pattern_sim
PATTERN_MODELS := --liberty $(SLOW_LIBS) $(SLOW_SLVT_LIBS) --model $(CELL_MODELS)
FAULT_TABLES ?= $(ATPG_DIR)/faults_stuck_at.tsv $(ATPG_DIR)/faults_transition.tsv
POWER_SET ?= $(firstword $(filter %transition.pat,$(PATTERN_SETS)))

.PHONY: pattern-sim pattern-chain-test pattern-planted pattern-faults pattern-power planted-chain-map
pattern-sim:
	@[ -n "$(PATTERN_SETS)" ] || { echo "PATTERN SIM FAIL: no pattern sets (PATTERN_SETS)"; exit 1; }
	failed=; \
	for set in $(PATTERN_SETS); do \
	  python3 scripts/pattern_sim.py $$set --netlist $(ATPG_NETLIST) $(PATTERN_MODELS) --jobs $(PATTERN_JOBS) \
	    --out $(PATTERN_DIR)/$$(basename $$set .pat) --simulate "$(PATTERN_SIMULATE)" || failed="$$failed $$set"; \
	done; \
	if [ -n "$$failed" ]; then echo "pattern-sim: failed at$$failed"; exit 1; fi

# The chain flush written from the chain map alone, which needs no generator
pattern-chain-test:
	mkdir -p $(PATTERN_DIR)
	python3 scripts/chain_patterns.py --map $(ATPG_MAP) --netlist $(ATPG_NETLIST) -o $(PATTERN_DIR)/flush.pat
	python3 scripts/pattern_sim.py $(PATTERN_DIR)/flush.pat --netlist $(ATPG_NETLIST) $(PATTERN_MODELS) \
	  --out $(PATTERN_DIR)/flush --simulate "$(PATTERN_SIMULATE)"

# Bad inputs that must fail: one expected bit flipped, which must be named in a
# mismatch line, and the flush written from a chain map with one chain's
# polarity flipped
PLANT_SET ?= $(firstword $(filter %stuck_at.pat,$(PATTERN_SETS)) $(PATTERN_DIR)/flush.pat)

pattern-planted: pattern-chain-test planted-chain-map
	python3 scripts/plant_patterns.py $(PLANT_SET) --keep 8 -o $(PATTERN_DIR)/planted/flipped.pat \
	  --expect-line $(PATTERN_DIR)/planted/flipped.line
	! python3 scripts/pattern_sim.py $(PATTERN_DIR)/planted/flipped.pat --netlist $(ATPG_NETLIST) $(PATTERN_MODELS) \
	  --out $(PATTERN_DIR)/flipped --simulate "$(PATTERN_SIMULATE)" > $(PATTERN_DIR)/planted/flipped.log
	grep -qxF -f $(PATTERN_DIR)/planted/flipped.line $(PATTERN_DIR)/planted/flipped.log
	python3 scripts/chain_patterns.py --map $(PATTERN_DIR)/planted/scan_chains.tsv --netlist $(ATPG_NETLIST) \
	  -o $(PATTERN_DIR)/planted/polarity.pat
	! python3 scripts/pattern_sim.py $(PATTERN_DIR)/planted/polarity.pat --netlist $(ATPG_NETLIST) $(PATTERN_MODELS) \
	  --out $(PATTERN_DIR)/polarity --simulate "$(PATTERN_SIMULATE)" > $(PATTERN_DIR)/planted/polarity.log
	grep -q "^MISMATCH pattern 0 chain 3 " $(PATTERN_DIR)/planted/polarity.log
	@echo "pattern-planted: both planted inputs failed as they must"

planted-chain-map:
	mkdir -p $(PATTERN_DIR)/planted
	python3 scripts/plant_chain_map.py $(ATPG_MAP) --chain 3 -o $(PATTERN_DIR)/planted/scan_chains.tsv

# Sampled faults of the generator's fault table, each forced against its patterns
pattern-faults:
	@[ -n "$(FAULT_TABLES)" ] || { echo "PATTERN FAULTS FAIL: no fault table (FAULT_TABLES)"; exit 1; }
	python3 scripts/pattern_faults.py --faults $(FAULT_TABLES) --stuck-at $(filter %stuck_at.pat,$(PATTERN_SETS)) \
	  --transition $(filter %transition.pat,$(PATTERN_SETS)) --netlist $(ATPG_NETLIST) $(PATTERN_MODELS) \
	  --jobs $(PATTERN_JOBS) --out $(PATTERN_DIR)/faults --simulate "$(PATTERN_SIMULATE)"

# Flop toggles in shift and at launch, and activity of the worst shift load and
# launch-to-capture cycle
pattern-power:
	@[ -n "$(POWER_SET)" ] || { echo "PATTERN POWER FAIL: no transition set (POWER_SET)"; exit 1; }
	python3 scripts/pattern_power.py $(POWER_SET) --netlist $(ATPG_NETLIST) $(PATTERN_MODELS) --map $(ATPG_MAP) \
	  --jobs $(PATTERN_JOBS) --out $(PATTERN_DIR)/power --simulate "$(PATTERN_SIMULATE)" \
	  --activity "$(WORKLOAD_ACTIVITY)"

# Static drop under the test's worst activity with the bump array moved half a pitch: the
# worst shift load compressed from its 10 ns cycles to 850 MHz, and the launch-to-capture
# cycle of the worst transition pattern, which already lasts one functional period
TEST_POWER_DIR := $(BUILD)/checks/test_power

.PHONY: test-power
test-power:
	mkdir -p $(TEST_POWER_DIR)
	python3 scripts/saif_rate.py $(PATTERN_DIR)/power/shift_window/shift_window.saif --simulated-ns 10 --period-ns 1.176 \
	  -o $(TEST_POWER_DIR)/shift_850.saif
	failed=; \
	for window in shift_850:$(TEST_POWER_DIR)/shift_850.saif launch:$(PATTERN_DIR)/power/launch_window/launch_window.saif; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/ir_shifted.py $(FINAL).odb --sources flow/power_sources.toml --shift 25 \
	    --saif $${window#*:} --scope pattern_tb/dut --limit-pct 2.4 --supply 0.7 \
	    --power "$(LAYOUT) scripts/layout_power.tcl" --out $(TEST_POWER_DIR)/$${window%%:*} || failed="$$failed $${window%%:*}"; \
	done; \
	if [ -n "$$failed" ]; then echo "test-power: over the limit or failed at$$failed"; exit 1; fi

# Four-state simulation of the RTL in which no control output may be unknown
# after reset
.PHONY: reset-xcheck
reset-xcheck:
	python3 scripts/reset_xcheck.py --simulate "$(RESET_SIMULATE)" --out $(BUILD)/reset_xcheck

# Bench runs with the probe of the TAP registers and the BIST window. The probe reaches inside the design,
# which the bench must not, so it is a second top outside the bench's files. It runs on the RTL and on a
# netlist, the final one unless PROBE_NETLIST names another.
PROBE_RUNS := "+test=tap_update" "+test=bist_window" "+test=bist"
PROBE_NETLIST ?= $(FINAL).v

.PHONY: probe-rtl probe-netlist
probe-rtl:
	python3 scripts/probe_runs.py $(PROBE_RUNS) --probe tb/spm_tb_probe.sv --model $(CELL_MODELS) \
	  --simulate "$(PROBE_SIMULATE)" --out $(BUILD)/probe/rtl

# Hand-made mutants of the MSHR turn logic, each on a scratch copy of the RTL, must all be
# killed by the bench, and every run must pass on the RTL itself.
TURN_MUTANT_RUNS := +test=progress_turn +test=progress_lanes +test=progress,progress_both
.PHONY: turn-mutants
turn-mutants:
	python3 scripts/turn_mutants.py $(TURN_MUTANT_RUNS) --cases tests/cases/turn_mutants.txt --model $(CELL_MODELS) \
	  --simulate "$(TURN_MUTANTS_SIMULATE)" --out $(BUILD)/turn_mutants --jobs 4

# The same for the descriptor engine, against the waits of the lines of longer descriptors
RANGE_MUTANT_RUNS := +test=bist +test=descriptors,resets,ecc +test=workload
.PHONY: range-mutants
range-mutants:
	python3 scripts/turn_mutants.py $(RANGE_MUTANT_RUNS) --cases tests/cases/range_mutants.txt --model $(CELL_MODELS) \
	  --simulate "$(TURN_MUTANTS_SIMULATE)" --out $(BUILD)/range_mutants --jobs 4

probe-netlist: $(PROBE_NETLIST)
	python3 scripts/probe_runs.py $(PROBE_RUNS) --probe tb/spm_tb_probe.sv --model $(CELL_MODELS) \
	  --netlist $(PROBE_NETLIST) --liberty $(SLOW_LIBS) $(SLOW_SLVT_LIBS) --simulate "$(PROBE_SIMULATE)" \
	  --out $(BUILD)/probe/netlist

# Checks of the final layout that the sign-off command does not make
CHECKS_DIR := $(BUILD)/checks

.PHONY: slvt-share clock-report workload-power ir-shifted
slvt-share: $(FINAL).v
	python3 scripts/cell_counts.py $< --top $(TOP) --slvt-max 32

# Insertion delay and skew at each corner, from extracted wires. Every register
# must lie within 30 ps of its tree's mean arrival, the window that sign-off
# gives the port registers.
clock-report: $(FINAL).odb
	mkdir -p $(CHECKS_DIR)
	for corner in slow fast; do \
	  $(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
	    ODB_FILE=$(CURDIR)/$< CORNER_NAME=$$corner PARASITICS=extraction > $(CHECKS_DIR)/clock_report_$$corner.log 2>&1; \
	done
	python3 scripts/check_clocks.py $(CHECKS_DIR)/clock_report_slow.log $(CHECKS_DIR)/clock_report_fast.log --max-offset 30

# SRAM clock pins against their planned lead at SS and FF, on the final layout with
# the extracted parasitics and liberty list of a sign-off slack run, so that the
# leads are measured on the timing that judges the margins. Run
# 'signoff run $(SIGNOFF_CONFIG) --only slack --out $(SRAM_CLOCK_SIGNOFF)' first.
SRAM_CLOCK_SIGNOFF ?= $(BUILD)/signoff_slack
SRAM_CLOCK_DIR := $(CHECKS_DIR)/sram_clock

.PHONY: sram-clock
sram-clock: $(FINAL).odb $(FINAL).def
	mkdir -p $(SRAM_CLOCK_DIR)
	failed=; \
	for corner in SS FF; do \
	  timing=$(SRAM_CLOCK_SIGNOFF)/timing/func/$$corner/sta.tcl; spef=$(SRAM_CLOCK_SIGNOFF)/parasitics/$$corner.spef; \
	  if [ ! -f $$timing ] || [ ! -f $$spef ]; then \
	    echo "sram-clock: $$corner: no sign-off slack run in $(SRAM_CLOCK_SIGNOFF)"; failed="$$failed $$corner"; continue; \
	  fi; \
	  if [ $(FINAL).def -nt $$spef ]; then \
	    echo "sram-clock: $$corner: $$spef is older than the final layout"; failed="$$failed $$corner"; continue; \
	  fi; \
	  libs="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $$timing | tr -d '"')"; \
	  if [ -z "$$libs" ]; then echo "sram-clock: $$corner: no liberty list in $$timing"; failed="$$failed $$corner"; continue; fi; \
	  LIB_FILES="$$libs" LAYOUT_DB=$(FINAL).odb SPEF_FILE=$$spef CORNER_NAME=$$corner REPORT_DIR=$(SRAM_CLOCK_DIR) \
	    $(LAYOUT) scripts/sram_clock_timing.tcl > $(SRAM_CLOCK_DIR)/$$corner.log 2>&1 || failed="$$failed $$corner"; \
	  grep "^sram_clock: $$corner" $(SRAM_CLOCK_DIR)/$$corner.log || echo "sram-clock: $$corner: no result in its log"; \
	done; \
	if [ -n "$$failed" ]; then echo "sram-clock: failed at$$failed"; exit 1; fi

# Power of the two peak workloads on the final netlist, and the check that
# sign-off's power window is the larger
POWER_DIR := $(CHECKS_DIR)/power
POWER_INPUTS := $(FINAL).v $(FINAL).odb $(SIGNOFF_CONFIG) $(wildcard tb/*.sv) scripts/workload_power.py \
                scripts/layout_power.tcl scripts/bist_window.sv tools/checks.mk

workload-power: $(POWER_DIR)/larger.txt

$(POWER_DIR)/larger.txt: $(POWER_INPUTS)
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/workload_power.py $(FINAL).v --db $(FINAL).odb \
	  --liberty $(SLOW_LIBS) $(SLOW_SLVT_LIBS) --model $(CELL_MODELS) --config $(SIGNOFF_CONFIG) \
	  --workload peak +test=workload peak_start_ns peak_end_ns \
	  --workload bist +test=bist march_start_ns march_end_ns --probe scripts/bist_window.sv "$(WORKLOAD_PROBE)" \
	  --simulate "$(WORKLOAD_SIMULATE)" --activity "$(WORKLOAD_ACTIVITY)" \
	  --power "$(LAYOUT) scripts/layout_power.tcl" --out $(POWER_DIR)

# Static drop under the larger workload with the shared bump array moved by half
# its pitch in x and y, as where the top places a copy off its bump array
ir-shifted: $(POWER_DIR)/larger.txt
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/ir_shifted.py $(FINAL).odb --sources flow/power_sources.toml --shift 25 \
	  --saif $(POWER_DIR)/$$(cat $(POWER_DIR)/larger.txt).saif --limit-pct 2.4 --supply 0.7 \
	  --power "$(LAYOUT) scripts/layout_power.tcl" --out $(CHECKS_DIR)/ir_shifted

# Hand-off views of the final layout. Each corner is written in a session of its
# own, because with both loaded the fast model takes the slow clock-to-output
# delays. The model constraints lose their driving cells, which would otherwise count
# the clock port's driver into every arc of the models. The mode constraints are
# handed off without sign-off's helper, their port budgets counted from a virtual
# clock as late as the helper's reference register at that corner.
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(VIEWS_DIR)/work
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS) $(SLOW_SLVT_LIBS))
FAST_DRIVER_LIB := $(subst _SS_,_FF_,$(DRIVER_LIB))
MODES := func bist shift capture

.PHONY: views views-check views-compare
views: $(FINAL).odb $(FINAL).def $(FINAL).v $(FINAL).gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_WORK)/model_constraints $(VIEWS_DIR)/constraints
	for sdc in constraints/*.sdc; do \
	  sed -e '/set_driving_cell/d' -e 's|constraints/at_speed.sdc|$(VIEWS_WORK)/model_constraints/at_speed.sdc|' $$sdc \
	    > $(VIEWS_WORK)/model_constraints/$$(basename $$sdc); \
	done
	for corner in slow fast; do \
	  libs="$(SLOW_LIBS) $(SLOW_SLVT_LIBS) $(MACRO_LIBS)"; driver=$(DRIVER_LIB); \
	  [ $$corner = slow ] || { libs="$(FAST_LIBS) $(MACRO_LIBS)"; driver=$(FAST_DRIVER_LIB); }; \
	  VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEW_SDC=$(VIEWS_WORK)/model_constraints/func.sdc \
	    VIEW_DIR=$(VIEWS_DIR) VIEW_WORK=$(VIEWS_WORK) LAYOUT_DB=$(FINAL).odb PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYOUT) scripts/write_views.tcl > $(VIEWS_WORK)/$$corner.log 2>&1 || { tail -20 $(VIEWS_WORK)/$$corner.log; exit 1; }; \
	  for mode in $(MODES); do \
	    arrivals=$(VIEWS_WORK)/$$mode.$$corner.arrivals.tsv; \
	    VIEW_CORNER=$$corner VIEW_LIBS="$$libs $$driver" VIEW_SDC=constraints/$$mode.sdc VIEW_ARRIVALS=$$arrivals \
	      VIEW_SPEF=$(VIEWS_DIR)/spm_cache.$$corner.spef LAYOUT_DB=$(FINAL).odb \
	      $(LAYOUT) scripts/budget_arrivals.tcl > $(VIEWS_WORK)/$$mode.$$corner.log 2>&1 \
	      || { tail -20 $(VIEWS_WORK)/$$mode.$$corner.log; exit 1; }; \
	    python3 scripts/standalone_sdc.py constraints/$$mode.sdc --arrivals $$arrivals --corner $$corner \
	      --out $(VIEWS_DIR)/constraints/$$mode.$$corner.sdc; \
	  done; \
	done
	python3 scripts/abstract_lef.py $(VIEWS_WORK)/abstract.lef --shapes $(VIEWS_WORK)/abstract_shapes.tsv \
	  --out $(VIEWS_DIR)/spm_cache.lef
	cp $(FINAL).gds $(VIEWS_DIR)/spm_cache.gds
	cp $(FINAL).v $(VIEWS_DIR)/spm_cache.v
	cp $(FINAL).def $(VIEWS_DIR)/spm_cache.def
	python3 scripts/gds_note.py $(VIEWS_DIR)/spm_cache.gds --top $(TOP) --out $(VIEWS_DIR)/sram_layouts.txt
	python3 scripts/scan_chains.py $(FINAL).v --map $(VIEWS_DIR)/scan_chains.tsv > $(VIEWS_WORK)/scan_chains.log \
	  || { cat $(VIEWS_WORK)/scan_chains.log; exit 1; }
	if [ -f doc/bist_procedure.rst ]; then cp doc/bist_procedure.rst $(VIEWS_DIR)/; fi
	for set in chain stuck_at transition; do \
	  [ -f $(ATPG_DIR)/$$set.pat ] || $(MAKE) --no-print-directory atpg ATPG_NETLIST=$(FINAL).v; \
	done
	mkdir -p $(VIEWS_DIR)/patterns
	cp $(ATPG_DIR)/chain.pat $(ATPG_DIR)/stuck_at.pat $(ATPG_DIR)/transition.pat $(ATPG_DIR)/report.txt $(VIEWS_DIR)/patterns/
	grep -q "$$(sha256sum $(FINAL).v | cut -d' ' -f1)" $(VIEWS_DIR)/patterns/stuck_at.pat \
	  || { echo "views: the patterns were made for another netlist"; exit 1; }
	ls $(VIEWS_DIR) $(VIEWS_DIR)/constraints $(VIEWS_DIR)/patterns

# Read-back of the views: the abstract and models linked twice in a test top, an
# arc in the models for every check that the block makes at a port, the models
# against the block's own timing at each corner, the keep-out and supply pins of
# the abstract against the GDS, and the plain mode constraints against sign-off's
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEWS_TOLERANCE_PS := 2

views-check:
	python3 scripts/check_views.py --views $(VIEWS_DIR) --db $(FINAL).odb \
	  --corner slow "$(SLOW_LIBS) $(SLOW_SLVT_LIBS) $(MACRO_LIBS) $(DRIVER_LIB)" \
	  --corner fast "$(FAST_LIBS) $(MACRO_LIBS) $(FAST_DRIVER_LIB)" \
	  --tech-lef $(TECH_LEF) --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --top-netlist tests/cases/views_top.v \
	  --tolerance $(VIEWS_TOLERANCE_PS) --layout "$(LAYOUT)" --out $(BUILD)/views_check

# Timing models and abstract of these views against those of an earlier release,
# given as VIEWS_BEFORE=folder. Arcs found in one model only, and changed abstract
# pins, are listed and fail the comparison unless VIEWS_EXPECTED names them with a
# reason; the common arcs are compared all the same.
VIEWS_EXPECTED ?= release/1.2/model_changes.txt
views-compare:
	test -n "$(VIEWS_BEFORE)" || { echo "views-compare: give VIEWS_BEFORE, the folder of the earlier views"; exit 1; }
	failed=; \
	for corner in slow fast; do \
	  echo "views-compare: $$corner"; \
	  python3 scripts/compare_models.py --before $(VIEWS_BEFORE)/spm_cache.$$corner.lib $(VIEWS_BEFORE)/spm_cache.lef \
	    --after $(VIEWS_DIR)/spm_cache.$$corner.lib $(VIEWS_DIR)/spm_cache.lef --show 1.0 \
	    --expected $(VIEWS_EXPECTED) || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "views-compare: the models or abstracts differ in kind at:$$failed"; exit 1; fi

# Why the slow model's clock-to-output arcs moved against an earlier release's views
# (VIEWS_BEFORE=folder): the worst path through each output that moved by more than
# MODEL_MOVES_PS, timed on both layouts with the views' constraints and parasitics
MODEL_MOVES_DIR := $(BUILD)/model_moves
MODEL_MOVES_PS := 4

views-trace:
	test -n "$(VIEWS_BEFORE)" || { echo "views-trace: give VIEWS_BEFORE, the folder of the earlier views"; exit 1; }
	rm -rf $(MODEL_MOVES_DIR)
	mkdir -p $(MODEL_MOVES_DIR)/model_constraints
	for sdc in constraints/*.sdc; do \
	  sed -e '/set_driving_cell/d' -e 's|constraints/at_speed.sdc|$(MODEL_MOVES_DIR)/model_constraints/at_speed.sdc|' $$sdc \
	    > $(MODEL_MOVES_DIR)/model_constraints/$$(basename $$sdc); \
	done
	python3 scripts/trace_model_moves.py select --before-lib $(VIEWS_BEFORE)/spm_cache.slow.lib \
	  --after-lib $(VIEWS_DIR)/spm_cache.slow.lib --moved $(MODEL_MOVES_PS) --out $(MODEL_MOVES_DIR)/ports.txt
	for side in before after; do \
	  views=$(VIEWS_BEFORE); [ $$side = before ] || views=$(VIEWS_DIR); \
	  TRACE_LIBS="$(SLOW_LIBS) $(SLOW_SLVT_LIBS) $(MACRO_LIBS)" TRACE_LEFS="$(PICTURE_LEFS)" \
	    TRACE_DEF=$$views/spm_cache.def TRACE_SPEF=$$views/spm_cache.slow.spef \
	    TRACE_SDC=$(MODEL_MOVES_DIR)/model_constraints/func.sdc TRACE_PORTS=$(MODEL_MOVES_DIR)/ports.txt \
	    TRACE_OUT=$(MODEL_MOVES_DIR)/$$side.paths.txt \
	    $(LAYOUT) scripts/trace_port_paths.tcl > $(MODEL_MOVES_DIR)/$$side.log 2>&1 \
	    || { tail -20 $(MODEL_MOVES_DIR)/$$side.log; exit 1; }; \
	done
	python3 scripts/trace_model_moves.py trace --derate-sdc $(MODEL_MOVES_DIR)/model_constraints/at_speed.sdc \
	  --before-lib $(VIEWS_BEFORE)/spm_cache.slow.lib --after-lib $(VIEWS_DIR)/spm_cache.slow.lib \
	  --before-paths $(MODEL_MOVES_DIR)/before.paths.txt --after-paths $(MODEL_MOVES_DIR)/after.paths.txt \
	  --before-def $(VIEWS_BEFORE)/spm_cache.def --after-def $(VIEWS_DIR)/spm_cache.def \
	  --before-spef $(VIEWS_BEFORE)/spm_cache.slow.spef --after-spef $(VIEWS_DIR)/spm_cache.slow.spef \
	  --table $(MODEL_MOVES_DIR)/table.rst --detail $(MODEL_MOVES_DIR)/detail.txt

# Starting utilization as sign-off counts it, on the floorplan database
.PHONY: starting-utilization
starting-utilization: $(RESULTS)/2_floorplan.odb
	LAYOUT_DB=$< $(LAYOUT) scripts/starting_utilization.tcl | grep "^starting utilization"

# Picture of the final layout, for the README and the run records
LAYOUT_PICTURE := $(BUILD)/layout.png
PICTURE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Floorplan picture of the final layout: bank rows, tag column, keep-out and cell density
PYTHON_EXE ?= python3
FLOORPLAN_PICTURE := $(BUILD)/floorplan.png

.PHONY: picture floorplan-picture
floorplan-picture: $(FINAL).def
	$(PYTHON_EXE) scripts/floorplan_picture.py $(FINAL).def --lef $(PICTURE_LEFS) --out $(FLOORPLAN_PICTURE)

# The full-size picture is cut to 64 colours, which keeps it near 1 MB.
PICTURE_WIDTH ?= 2400

picture: $(FINAL).def
	LEF_FILES="$(PICTURE_LEFS)" DEF_FILE=$(FINAL).def IMAGE_FILE=$(LAYOUT_PICTURE) IMAGE_WIDTH=$(PICTURE_WIDTH) \
	  QT_QPA_PLATFORM=offscreen openroad -threads 4 -no_splash -exit flow/save_image.tcl > $(BUILD)/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/picture.log; exit 1; }
	convert $(LAYOUT_PICTURE) -colors 64 PNG8:$(LAYOUT_PICTURE)

# Protocol models, outside CI
.PHONY: model
model:
	formal/run_models.sh

# Survivor 11 of the mutation run
# The proof that no MSHR allocated since reset holds an owner with bit 2 set, and a cover that
# reaches a failed descriptor fill. The planted run repeats the proof on a copy of the RTL in
# which a pin allocation takes owner 4, and passes only when that proof fails.
SURVIVOR_DIR := $(BUILD)/survivor_proof
SURVIVOR_PROOF := sby -f
SURVIVOR_PLANT := s/alloc.owner = s3.kind;/alloc.owner = (s3.op == OP_PIN) ? KIND_INSTALL : s3.kind;/

.PHONY: survivor-proof survivor-proof-planted
survivor-proof:
	mkdir -p $(SURVIVOR_DIR)
	$(SURVIVOR_PROOF) --prefix $(SURVIVOR_DIR)/owner_kind formal/owner_kind.sby

survivor-proof-planted:
	rm -rf $(SURVIVOR_DIR)/planted
	mkdir -p $(SURVIVOR_DIR)/planted/sim
	cp -r rtl formal $(SURVIVOR_DIR)/planted
	cp -r sim/macros sim/cells $(SURVIVOR_DIR)/planted/sim
	sed -i '$(SURVIVOR_PLANT)' $(SURVIVOR_DIR)/planted/rtl/spm_lookup_lane.sv
	grep -q 'KIND_INSTALL : s3.kind' $(SURVIVOR_DIR)/planted/rtl/spm_lookup_lane.sv
	cd $(SURVIVOR_DIR)/planted && { $(SURVIVOR_PROOF) -d owner_kind formal/owner_kind.sby proof || [ $$? -eq 2 ]; }
	grep -E "failed assertion .*u_owner_kind" $(SURVIVOR_DIR)/planted/owner_kind/logfile.txt
	grep -q "DONE (FAIL, rc=2)" $(SURVIVOR_DIR)/planted/owner_kind/logfile.txt

# What CI runs, in two lanes side by side: the bench steps, and the layout with the
# checks that take its results. The steps after place take its results as they are, and
# are counted as failed without running when place fails.
BENCH_STEPS := bench probe-rtl turn-mutants range-mutants model-tests reset-xcheck
LAYOUT_STEPS := place flow-log equivalence early floorplan-check scan-chains scan-shift capture-exceptions scan-rules-planted atpg-ci
AFTER_PLACE := -o $(NETLIST) -o $(RESULTS)/3_place.odb
TEST_DIR := $(BUILD)/test

# Steps of one lane, whose counts are left in TEST_DIR/LANE.counts
define test_lane
passed=0; failed=0; options=; placed=yes; \
for step in $(2); do \
  echo "== $$step"; \
  if [ $$placed = no ]; then failed=$$((failed + 1)); echo "== $$step not run"; continue; fi; \
  if $(MAKE) --no-print-directory $$options $$step 2>&1; then passed=$$((passed + 1)); \
  else failed=$$((failed + 1)); echo "== $$step failed"; [ $$step != place ] || placed=no; fi; \
  [ $$step != place ] || options="$(AFTER_PLACE)"; \
done; \
echo "$$passed $$failed" > $(TEST_DIR)/$(1).counts
endef

.PHONY: test model-tests floorplan-check
test:
	@rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)
	@{ $(call test_lane,bench,$(BENCH_STEPS)); } 2>&1 | sed -u 's/^/[bench] /' & \
	{ $(call test_lane,layout,$(LAYOUT_STEPS)); } 2>&1 | sed -u 's/^/[layout] /'; \
	wait; \
	passed=0; failed=0; \
	for lane in bench layout; do \
	  if [ -f $(TEST_DIR)/$$lane.counts ]; then read lane_passed lane_failed < $(TEST_DIR)/$$lane.counts; \
	  else lane_passed=0; lane_failed=1; echo "== the $$lane lane ended early"; fi; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# The scripts of the metal-only ECOs of releases 1.1 to 2.1 and their tests stay in the tree
# for the next ECO, and run at the commit that README names.
ECO_TESTS := tests/test_eco_patch.py tests/test_metal_eco.py tests/test_layout_files.py

model-tests:
	python3 -m pytest -q tests $(foreach test,$(ECO_TESTS),--ignore=$(test))

floorplan-check: $(RESULTS)/3_place.def
	python3 scripts/check_floorplan.py $(RESULTS)/3_place.def --netlist $(NETLIST)

# Spare groups: distance from every row point to a whole group, and the spares' share of
# the cell area. A fresh layout keeps every point within the 20 um that a metal-only ECO can
# bridge. After an ECO a group counts as whole only while it keeps an unused cell of every
# kind, and the limits are those of the specification, section ECO readiness
# (--limit 36 --kind-limit 36 --min-whole 60).
SPARE_DEF ?= $(FINAL).def
SPARE_OPTIONS ?= --limit 20
SPARE_HALO := $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' flow/config.mk)

.PHONY: spare-check
spare-check: $(SPARE_DEF)
	python3 scripts/spare_distance.py $(SPARE_DEF) --lef $(PICTURE_LEFS) --floorplan flow/floorplan.tcl \
	  --group flow/spare_group.txt --halo $(SPARE_HALO) $(SPARE_OPTIONS)

# Scan test trial
# A test bypass around every macro and test points at the clk-domain ports are kept apart
# from the release in dft_trial/, whose files stand in for their namesakes of the current
# RTL. The trial and the current RTL are synthesized alike, and both netlists go through
# the pattern generator with every flop taken as a scan cell, since neither has chains
# before the layout.
DFT_TRIAL_RTL := $(foreach file,$(RTL),$(if $(wildcard dft_trial/$(file)),dft_trial/$(file),$(file)))
DFT_TRIAL_DIR := $(BUILD)/dft_trial

$(eval $(call content_stamp,dft_trial,$(DFT_TRIAL_RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE)))

$(DFT_TRIAL_DIR)/$(TOP).v: $(STAMPS)/dft_trial
	$(call synthesize,$(DFT_TRIAL_DIR),$(DFT_TRIAL_RTL))

# Both runs take the same seed and threads, so that their figures differ by the netlist alone.
DFT_TRIAL_SEED := 1
DFT_TRIAL_THREADS := 4
DFT_TRIAL_ATPG = python3 atpg/generate.py --all-flops-scan --seed $(DFT_TRIAL_SEED) --threads $(DFT_TRIAL_THREADS)

.PHONY: dft-trial
dft-trial: $(SYNTH_DIR)/$(TOP).v $(DFT_TRIAL_DIR)/$(TOP).v
	@echo "== current RTL" && cat $(SYNTH_DIR)/counts.txt
	@echo "== trial RTL" && cat $(DFT_TRIAL_DIR)/counts.txt
	rm -rf $(DFT_TRIAL_DIR)/atpg
	$(DFT_TRIAL_ATPG) $(SYNTH_DIR)/$(TOP).v --out $(DFT_TRIAL_DIR)/atpg/current > $(DFT_TRIAL_DIR)/atpg_current.log 2>&1 \
	  || { tail -20 $(DFT_TRIAL_DIR)/atpg_current.log; exit 1; }
	$(DFT_TRIAL_ATPG) $(DFT_TRIAL_DIR)/$(TOP).v --out $(DFT_TRIAL_DIR)/atpg/trial > $(DFT_TRIAL_DIR)/atpg_trial.log 2>&1 \
	  || { tail -20 $(DFT_TRIAL_DIR)/atpg_trial.log; exit 1; }
	grep -e "^== " -e "^test coverage" $(DFT_TRIAL_DIR)/atpg/current/report.txt $(DFT_TRIAL_DIR)/atpg/trial/report.txt
