# raton-rp3 build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_BUILD := $(ROOT)/build/flow
STAGE_DIR := $(ROOT)/build/raton_rp3
LOG_DIR := $(STAGE_DIR)/logs
ORFS_RESULTS := $(FLOW_BUILD)/results/sky130hd/raton_rp3/base

# Pin the thread count so that runs repeat exactly
THREADS := 8
PLACE_DENSITY := 0.45

SDC := $(ROOT)/constraints/raton_rp3.flow.sdc
SDC_SOURCES := $(SDC) $(wildcard $(ROOT)/constraints/*.tcl)
RTL := $(sort $(wildcard $(ROOT)/rtl/*.sv))

SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
MACRO_DIR := $(FLOW_BUILD)/macros
MACRO_VIEWS := $(foreach name,$(SRAMS),$(MACRO_DIR)/$(name).lef $(MACRO_DIR)/$(name)_TT_1p8V_25C.lib)

export THREADS PLACE_DENSITY MACRO_DIR STAGE_DIR
export SDC_FILE := $(SDC)
export RATON_RP3_CONSTRAINTS := $(ROOT)/constraints

OPENROAD := openroad -exit -no_init -threads $(THREADS)

.PHONY: all synth floorplan pdn scan place place-report check-floorplan check-floorplan-cases \
  cts scan-balance input-hold route eco gds handoff ci ci-bench ci-rtl ci-place sustain-sim model formal clean FORCE

all: place-report check-floorplan

# Write a stamp of the inputs' content, without their paths; its date moves only when the content does.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) | cut -d' ' -f1; echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(notdir $@)"; fi
endef

# Run one openroad stage with its log, and note its time
define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "stage $(1): started $$(date +%H:%M:%S)"
	@start=$$(date +%s); \
	$(OPENROAD) $(ROOT)/flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(1).log | { grep -E '^(stage|floorplan|scan|place|check|Error|\[ERROR)' || true; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(STAGE_DIR)/stage_times.txt
endef

# SRAM views for the flow: the Liberty without its 0.04 ns pin slew limit, which stops repair at the slow
# corner, and the LEF with a gate area on each input, which it lacks, so that antenna repair sees the pins.
$(MACRO_DIR)/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(MACRO_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5.4 ;/VERSION 5.7 ;/' -e '/^NAMESCASESENSITIVE/d' \
	  -e '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# Synthesis (ORFS)
$(STAGE_DIR)/synth.inputs: $(MACRO_VIEWS) FORCE
	$(call stamp,$(RTL) $(ROOT)/flow/config.mk $(SDC_SOURCES) $(MACRO_VIEWS),$(THREADS))

$(STAGE_DIR)/1_synth.v: $(STAGE_DIR)/synth.inputs
	@mkdir -p $(LOG_DIR)
	rm -rf $(FLOW_BUILD)/{results,logs,objects,reports}/sky130hd/raton_rp3
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	  WORK_HOME=$(FLOW_BUILD) RATON_BUILD=$(FLOW_BUILD) SDC_FILE=$(SDC) NUM_CORES=$(THREADS) \
	  $(ORFS_RESULTS)/1_2_yosys.v 2>&1 | tee $(LOG_DIR)/synth.log | { grep -E '^(ERROR|Error)' || true; }; \
	test -s $(ORFS_RESULTS)/1_2_yosys.v; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee -a $(STAGE_DIR)/stage_times.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -A3 'Chip area' $(FLOW_BUILD)/reports/sky130hd/raton_rp3/base/synth_stat.txt

synth: $(STAGE_DIR)/1_synth.v

# Floorplan, grid and scan replacement
export NETLIST := $(STAGE_DIR)/1_synth.v

$(STAGE_DIR)/floorplan.inputs: $(STAGE_DIR)/1_synth.v FORCE
	$(call stamp,$(STAGE_DIR)/1_synth.v $(ROOT)/flow/floorplan.tcl $(ROOT)/flow/common.tcl $(MACRO_VIEWS),$(THREADS))

$(STAGE_DIR)/2_1_floorplan.odb: $(STAGE_DIR)/floorplan.inputs
	$(call run_stage,floorplan)

$(STAGE_DIR)/pdn.inputs: $(STAGE_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$(STAGE_DIR)/2_1_floorplan.odb $(ROOT)/flow/pdn.tcl $(ROOT)/flow/common.tcl,$(THREADS))

$(STAGE_DIR)/2_2_pdn.odb: $(STAGE_DIR)/pdn.inputs
	$(call run_stage,pdn)

$(STAGE_DIR)/scan.inputs: $(STAGE_DIR)/2_2_pdn.odb FORCE
	$(call stamp,$(STAGE_DIR)/2_2_pdn.odb $(ROOT)/flow/scan.tcl $(ROOT)/flow/common.tcl,$(THREADS))

$(STAGE_DIR)/2_3_scan.odb: $(STAGE_DIR)/scan.inputs
	$(call run_stage,scan)

floorplan: $(STAGE_DIR)/2_1_floorplan.odb
pdn: $(STAGE_DIR)/2_2_pdn.odb
scan: $(STAGE_DIR)/2_3_scan.odb

# Placement: global, scan stitching by placement, then repair and detailed placement
$(STAGE_DIR)/global_place.inputs: $(STAGE_DIR)/2_3_scan.odb FORCE
	$(call stamp,$(STAGE_DIR)/2_3_scan.odb $(ROOT)/flow/global_place.tcl $(ROOT)/flow/common.tcl $(SDC_SOURCES),$(THREADS) $(PLACE_DENSITY))

$(STAGE_DIR)/3_3_place_gp.odb: $(STAGE_DIR)/global_place.inputs
	$(call run_stage,global_place)

$(STAGE_DIR)/scan_stitch.inputs: $(STAGE_DIR)/3_3_place_gp.odb FORCE
	$(call stamp,$(STAGE_DIR)/3_3_place_gp.odb $(ROOT)/flow/scan_stitch.tcl $(ROOT)/flow/common.tcl $(SDC_SOURCES),$(THREADS))

$(STAGE_DIR)/3_4_place_stitched.odb: $(STAGE_DIR)/scan_stitch.inputs
	$(call run_stage,scan_stitch)

$(STAGE_DIR)/detail_place.inputs: $(STAGE_DIR)/3_4_place_stitched.odb FORCE
	$(call stamp,$(STAGE_DIR)/3_4_place_stitched.odb $(ROOT)/flow/detail_place.tcl $(ROOT)/flow/common.tcl $(SDC_SOURCES),$(THREADS))

$(STAGE_DIR)/3_5_place_dp.odb: $(STAGE_DIR)/detail_place.inputs
	$(call run_stage,detail_place)

place: $(STAGE_DIR)/3_5_place_dp.odb

# Timing, congestion, density and a picture of the placed block
$(STAGE_DIR)/place_report.inputs: $(STAGE_DIR)/3_5_place_dp.odb FORCE
	$(call stamp,$(STAGE_DIR)/3_5_place_dp.odb $(ROOT)/flow/place_report.tcl $(ROOT)/flow/place_image.py $(ROOT)/flow/common.tcl $(SDC_SOURCES),$(THREADS))

$(STAGE_DIR)/place_report.txt: $(STAGE_DIR)/place_report.inputs
	$(call run_stage,place_report)
	klayout -zz -r $(ROOT)/flow/place_image.py 2>&1 | tee $(LOG_DIR)/place_image.log
	test -s $(STAGE_DIR)/3_5_place_dp.png

place-report: $(STAGE_DIR)/place_report.txt

# Floorplan and scan check, and the bad inputs it must reject
CHECK := $(OPENROAD) $(ROOT)/scripts/check_floorplan.tcl
CASES := $(basename $(notdir $(wildcard $(ROOT)/tests/cases/*.tcl)))

# The placed design by default; make signoff checks the final layout
FLOORPLAN_CHECK_DB ?= $(STAGE_DIR)/3_5_place_dp.odb

check-floorplan: $(FLOORPLAN_CHECK_DB) $(STAGE_DIR)/2_1_floorplan.odb
	FLOORPLAN_DB=$(STAGE_DIR)/2_1_floorplan.odb PLACED_DB=$(FLOORPLAN_CHECK_DB) \
	  FLOW_CONFIG=$(ROOT)/flow/config.mk $(CHECK) 2>&1 | tee $(LOG_DIR)/check_floorplan.log | grep -v '^\[INFO'

check-floorplan-cases: $(STAGE_DIR)/3_5_place_dp.odb $(STAGE_DIR)/2_1_floorplan.odb
	@test -n "$(CASES)"
	@for case in $(CASES); do \
	  echo "case $$case: expecting the check to fail"; \
	  log=$(LOG_DIR)/case_$$case.log; \
	  if FLOORPLAN_DB=$(STAGE_DIR)/2_1_floorplan.odb PLACED_DB=$(STAGE_DIR)/3_5_place_dp.odb \
	    FLOW_CONFIG=$(ROOT)/flow/config.mk CHECK_CASE=$(ROOT)/tests/cases/$$case.tcl $(CHECK) > $$log 2>&1; then \
	    echo "case $$case: the check passed a bad input"; exit 1; \
	  fi; \
	  expected="check: FAIL $$(sed -n 's/^# expect: //p' $(ROOT)/tests/cases/$$case.tcl)"; \
	  grep -F "$$expected" $$log || { echo "case $$case: missing '$$expected'"; tail -5 $$log; exit 1; }; \
	  echo "case $$case: rejected as expected"; \
	done

# Clock tree on 8 threads, routing and GDS on 10, which leaves cores for the bench beside a build, pinned like the
# stages above
CTS_THREADS := 8
LATE_THREADS := 10
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach name,$(SRAMS),$(SRAM_DIR)/gds/$(name).gds)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach name,$(SRAMS),$(MACRO_DIR)/$(name).lef)

define run_late_stage
	@mkdir -p $(LOG_DIR)
	@echo "stage $(1): started $$(date +%H:%M:%S)"
	@start=$$(date +%s); \
	THREADS=$(2) $(3) openroad -exit -no_init -threads $(2) $(ROOT)/flow/$(1).tcl 2>&1 | tee $(LOG_DIR)/$(or $(4),$(1)).log | \
	  { grep -E '^(stage|cts|scan|input|grt|route|eco|final|Error|\[ERROR)' || true; }; \
	echo "$(or $(4),$(1)) $$(( $$(date +%s) - start )) s" | tee -a $(STAGE_DIR)/stage_times.txt
endef

# A stage that routes a routed database may stop on a pin without an access point (DRT-1231) with exit code 3, after
# listing the pin (flow/route.tcl); it is then run again in a new session, at most three times in all. The list is
# deleted before the first attempt, so that every make run starts from the stage's inputs alone.
define run_restartable_stage
	@rm -f $(STAGE_DIR)/$(5)_no_access_pins.txt
	@for attempt in 1 2 3; do \
	  status=0; \
	  $(MAKE) --no-print-directory -f $(ROOT)/Makefile run-one-stage STAGE_SCRIPT=$(1) STAGE_THREADS=$(2) \
	    STAGE_SETTINGS="$(3)" STAGE_LOG=$(or $(4),$(1)) || status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if ! grep -q 'stage stopped for a new session (exit code 3)' $(LOG_DIR)/$(or $(4),$(1)).log; then exit 1; fi; \
	  cp $(LOG_DIR)/$(or $(4),$(1)).log $(LOG_DIR)/$(or $(4),$(1))_attempt$$attempt.log; \
	  echo "stage $(or $(4),$(1)): attempt $$attempt stopped on a pin without an access point"; \
	done; exit 1
endef

.PHONY: run-one-stage
run-one-stage:
	$(call run_late_stage,$(STAGE_SCRIPT),$(STAGE_THREADS),$(STAGE_SETTINGS),$(STAGE_LOG))

$(STAGE_DIR)/cts.inputs: $(STAGE_DIR)/3_5_place_dp.odb FORCE
	$(call stamp,$(STAGE_DIR)/3_5_place_dp.odb $(ROOT)/flow/cts.tcl $(ROOT)/flow/core_clock_tree.tcl $(ROOT)/flow/clock_latency.tcl $(ROOT)/flow/common.tcl $(ROOT)/flow/repair.tcl $(SDC_SOURCES),$(CTS_THREADS))

$(STAGE_DIR)/4_1_cts.odb: $(STAGE_DIR)/cts.inputs
	$(call run_late_stage,cts,$(CTS_THREADS))

# Balance the clock roots for scan shift, on the scan_shift constraints
export SCAN_SDC_FILE := $(ROOT)/constraints/raton_rp3.scan_shift.sdc

$(STAGE_DIR)/scan_balance.inputs: $(STAGE_DIR)/4_1_cts.odb FORCE
	$(call stamp,$(STAGE_DIR)/4_1_cts.odb $(ROOT)/flow/scan_balance.tcl $(ROOT)/flow/common.tcl $(SCAN_SDC_FILE) $(SDC_SOURCES),$(CTS_THREADS))

$(STAGE_DIR)/4_2_scan_balance.odb: $(STAGE_DIR)/scan_balance.inputs
	$(call run_late_stage,scan_balance,$(CTS_THREADS))

# Hold repair at each corner alone, for the paths that the two-corner stages leave out (input_hold.tcl)
$(STAGE_DIR)/input_hold.inputs: $(STAGE_DIR)/4_2_scan_balance.odb FORCE
	$(call stamp,$(STAGE_DIR)/4_2_scan_balance.odb $(ROOT)/flow/input_hold.tcl $(ROOT)/flow/common.tcl $(SDC_SOURCES),$(CTS_THREADS))

$(STAGE_DIR)/4_3_input_hold.odb: $(STAGE_DIR)/input_hold.inputs
	$(call run_late_stage,input_hold,$(CTS_THREADS),HOLD_CORNER=slow HOLD_INPUT=4_2_scan_balance.odb HOLD_OUTPUT=4_3_input_hold_slow.odb,input_hold_slow)
	$(call run_late_stage,input_hold,$(CTS_THREADS),HOLD_CORNER=fast HOLD_INPUT=4_3_input_hold_slow.odb HOLD_OUTPUT=4_3_input_hold.odb,input_hold_fast)

$(STAGE_DIR)/global_route.inputs: $(STAGE_DIR)/4_3_input_hold.odb FORCE
	$(call stamp,$(STAGE_DIR)/4_3_input_hold.odb $(ROOT)/flow/global_route.tcl $(ROOT)/flow/common.tcl $(ROOT)/flow/repair.tcl $(SDC_SOURCES),$(LATE_THREADS))

$(STAGE_DIR)/5_1_grt.odb: $(STAGE_DIR)/global_route.inputs
	$(call run_late_stage,global_route,$(LATE_THREADS))

$(STAGE_DIR)/detail_route.inputs: $(STAGE_DIR)/5_1_grt.odb FORCE
	$(call stamp,$(STAGE_DIR)/5_1_grt.odb $(ROOT)/flow/detail_route.tcl $(ROOT)/flow/common.tcl $(ROOT)/flow/repair.tcl $(ROOT)/flow/route.tcl $(SDC_SOURCES),$(LATE_THREADS))

$(STAGE_DIR)/5_2_route.odb: $(STAGE_DIR)/detail_route.inputs
	$(call run_late_stage,detail_route,$(LATE_THREADS))

# The sign-off's configuration and limits are inputs too, since the ECO passes time on the sign-off's parasitics
SIGNOFF_CONFIG := $(ROOT)/signoff/raton_rp3.toml $(ROOT)/signoff/raton_rp3.limits.toml

$(STAGE_DIR)/eco.inputs: $(STAGE_DIR)/5_2_route.odb FORCE
	$(call stamp,$(STAGE_DIR)/5_2_route.odb $(SIGNOFF_CONFIG) $(ROOT)/flow/eco.tcl $(ROOT)/flow/extract.tcl $(ROOT)/flow/common.tcl $(ROOT)/flow/repair.tcl $(ROOT)/flow/route.tcl $(SDC_SOURCES),$(LATE_THREADS))

# Each ECO pass times the routed block on the sign-off's parasitics of its input database, one file per corner
ECO_PARASITICS := $(ROOT)/build/signoff/eco_parasitics
ECO_SCAN_PARASITICS := $(ROOT)/build/signoff/eco_scan_parasitics
ECO_ELECTRICAL_PARASITICS := $(ROOT)/build/signoff/eco_electrical_parasitics

$(STAGE_DIR)/5_3_eco.odb: $(STAGE_DIR)/eco.inputs
	signoff run signoff/raton_rp3.toml --only parasitics -D odb=$(STAGE_DIR)/5_2_route.odb --out $(ECO_PARASITICS)
	$(call run_restartable_stage,eco,$(LATE_THREADS),ECO_SPEF_DIR=$(ECO_PARASITICS)/parasitics,,5_3_eco)

# The second ECO pass: hold in scan_shift, on its own constraints
ECO_SCAN_SETTINGS := SDC_FILE=$(SCAN_SDC_FILE) ECO_NAME=eco_scan ECO_INPUT=5_3_eco.odb ECO_OUTPUT=5_4_eco_scan.odb ECO_REPAIR=hold

$(STAGE_DIR)/eco_scan.inputs: $(STAGE_DIR)/5_3_eco.odb FORCE
	$(call stamp,$(STAGE_DIR)/5_3_eco.odb $(SIGNOFF_CONFIG) $(ROOT)/flow/eco.tcl $(ROOT)/flow/extract.tcl $(ROOT)/flow/common.tcl $(ROOT)/flow/repair.tcl $(ROOT)/flow/route.tcl $(SCAN_SDC_FILE) $(SDC_SOURCES),$(LATE_THREADS))

$(STAGE_DIR)/5_4_eco_scan.odb: $(STAGE_DIR)/eco_scan.inputs
	signoff run signoff/raton_rp3.toml --only parasitics -D odb=$(STAGE_DIR)/5_3_eco.odb --out $(ECO_SCAN_PARASITICS)
	$(call run_restartable_stage,eco,$(LATE_THREADS),$(ECO_SCAN_SETTINGS) ECO_SPEF_DIR=$(ECO_SCAN_PARASITICS)/parasitics,eco_scan,5_4_eco_scan)

# The third ECO pass: slew, capacitance and the port paths' hold, on the routes of the first two
ECO_ELECTRICAL_SETTINGS := ECO_NAME=eco_electrical ECO_INPUT=5_4_eco_scan.odb ECO_OUTPUT=5_5_eco_electrical.odb ECO_REPAIR=electrical

$(STAGE_DIR)/eco_electrical.inputs: $(STAGE_DIR)/5_4_eco_scan.odb FORCE
	$(call stamp,$(STAGE_DIR)/5_4_eco_scan.odb $(SIGNOFF_CONFIG) $(ROOT)/flow/eco.tcl $(ROOT)/flow/hold_list.tcl $(ROOT)/flow/extract.tcl $(ROOT)/flow/common.tcl $(ROOT)/flow/repair.tcl $(ROOT)/flow/route.tcl $(SDC_SOURCES),$(LATE_THREADS))

$(STAGE_DIR)/5_5_eco_electrical.odb: $(STAGE_DIR)/eco_electrical.inputs
	signoff run signoff/raton_rp3.toml --only parasitics -D odb=$(STAGE_DIR)/5_4_eco_scan.odb --out $(ECO_ELECTRICAL_PARASITICS)
	$(call run_restartable_stage,eco,$(LATE_THREADS),$(ECO_ELECTRICAL_SETTINGS) ECO_SPEF_DIR=$(ECO_ELECTRICAL_PARASITICS)/parasitics,eco_electrical,5_5_eco_electrical)

$(STAGE_DIR)/finish.inputs: $(STAGE_DIR)/5_5_eco_electrical.odb FORCE
	$(call stamp,$(STAGE_DIR)/5_5_eco_electrical.odb $(ROOT)/flow/finish.tcl $(ROOT)/flow/macro_shorts.tcl $(ROOT)/flow/common.tcl $(ROOT)/flow/repair.tcl $(ROOT)/flow/route.tcl $(SDC_SOURCES),$(LATE_THREADS))

$(STAGE_DIR)/6_final.odb: $(STAGE_DIR)/finish.inputs
	$(call run_restartable_stage,finish,$(LATE_THREADS),,,6_final)
	test -s $(STAGE_DIR)/6_final.def
	test -s $(STAGE_DIR)/6_final.v

# Stream the DEF with the cells' and SRAMs' GDS. The .lyt finds its LEFs relative to the DEF, so its run-time copy
# is written for the stage folder; from anywhere else the GDS would lose its vias.
$(STAGE_DIR)/klayout.lyt: $(PLATFORM_DIR)/sky130hd.lyt $(LAYOUT_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(LAYOUT_LEFS) --reference-dir $(STAGE_DIR)

$(STAGE_DIR)/6_final.gds: $(STAGE_DIR)/6_final.odb $(STAGE_DIR)/klayout.lyt
	@start=$$(date +%s); \
	klayout -zz -rd design_name=raton_rp3 -rd in_def=$(STAGE_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(STAGE_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/gds.log; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee -a $(STAGE_DIR)/stage_times.txt
	! grep -q ERROR $(LOG_DIR)/gds.log
	test -s $@

# Picture of the final layout's cells by unit, from the final DEF
$(STAGE_DIR)/6_final.png: $(STAGE_DIR)/6_final.odb $(ROOT)/flow/layout_image.py
	klayout -zz -r $(ROOT)/flow/layout_image.py 2>&1 | tee $(LOG_DIR)/layout_image.log
	test -s $@

# Hand-off views: abstract, netlist, parasitics, GDS, and a timing model per mode and corner, each corner in a session
# of its own, with the constraints and the top's clocks of each mode
HANDOFF_DIR := $(STAGE_DIR)/handoff
HANDOFF_MODES := func_r4 func_r2 scan_shift
HANDOFF_CORNERS := slow fast
HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/raton_rp3_$(mode)_$(corner).lib))

# The sign-off's parasitics of the final layout, one file per corner, for the timing models and the own checks
FINAL_PARASITICS := $(ROOT)/build/signoff/final_parasitics/parasitics

$(STAGE_DIR)/final_parasitics.inputs: $(STAGE_DIR)/6_final.odb FORCE
	$(call stamp,$(STAGE_DIR)/6_final.odb $(SIGNOFF_CONFIG),)

$(FINAL_PARASITICS)/ss_100C_1v60.spef: $(STAGE_DIR)/final_parasitics.inputs
	signoff run signoff/raton_rp3.toml --only parasitics -D odb=$(STAGE_DIR)/6_final.odb --out $(dir $(FINAL_PARASITICS))
	test -s $@
	test -s $(FINAL_PARASITICS)/ff_n40C_1v95.spef

$(HANDOFF_DIR)/raton_rp3_%.lib: $(STAGE_DIR)/6_final.gds $(FINAL_PARASITICS)/ss_100C_1v60.spef $(ROOT)/flow/handoff.tcl \
  $(ROOT)/flow/timing_model.tcl $(SDC_SOURCES)
	@mkdir -p $(LOG_DIR)
	HANDOFF_MODE=$$(echo $* | sed 's/_[a-z]*$$//') HANDOFF_CORNER=$$(echo $* | sed 's/.*_//') \
	  $(OPENROAD) $(ROOT)/flow/handoff.tcl > $(LOG_DIR)/handoff_$*.log 2>&1 || { tail -20 $(LOG_DIR)/handoff_$*.log; exit 1; }
	test -s $@

$(filter-out %func_r4_slow.lib,$(HANDOFF_LIBS)): $(HANDOFF_DIR)/raton_rp3_func_r4_slow.lib

handoff: $(HANDOFF_LIBS)
	@ls -l $(HANDOFF_DIR)

cts: $(STAGE_DIR)/4_1_cts.odb
scan-balance: $(STAGE_DIR)/4_2_scan_balance.odb
input-hold: $(STAGE_DIR)/4_3_input_hold.odb
route: $(STAGE_DIR)/5_2_route.odb
eco: $(STAGE_DIR)/5_5_eco_electrical.odb
gds: $(STAGE_DIR)/6_final.gds $(STAGE_DIR)/6_final.png

# Equivalence of the scheduler's slot search change (runs/place-6-slot-search.patch) with the frozen RTL, and the two
# faulted copies that it must reject
formal:
	FORMAL_BUILD=$(ROOT)/build/formal $(ROOT)/formal/run

# Murphi models of the pointer and slot protocol, outside CI
model:
	$(MAKE) -C model

# Continuous integration: the RTL checks and the sustained run beside the placement, then the checks on the placed
# block
ci:
	$(MAKE) --no-print-directory -j2 ci-rtl ci-place
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-cases

ci-bench:
	signoff run signoff/raton_rp3.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_bench

ci-rtl: ci-bench
	$(MAKE) --no-print-directory sustain-sim SUSTAIN_BENCH=$(ROOT)/build/signoff/ci_bench/bench/obj/bench SUSTAIN_MS=3
	$(MAKE) --no-print-directory sustain-sim SUSTAIN_BENCH=$(ROOT)/build/signoff/ci_bench/bench/obj/bench SUSTAIN_MS=3 \
	  SUSTAIN_RATES=f

# Sustained full traffic on every link, a run of the bench too long for the sign-off's bench check. The bench is
# built by the sign-off's bench check unless SUSTAIN_BENCH names a binary that it built already.
SUSTAIN_MS ?= 3
SUSTAIN_SEED ?= 1
SUSTAIN_RATES ?= 9
SUSTAIN_BENCH ?=
SUSTAIN_OUT := $(ROOT)/build/signoff/sustain

.PHONY: sustain-sim
sustain-sim:
	@bench="$(SUSTAIN_BENCH)"; \
	if [ -z "$$bench" ]; then \
	  signoff run signoff/raton_rp3.toml --only design,bench --out $(SUSTAIN_OUT) || echo "sustain-sim: the bench check failed"; \
	  bench=$(SUSTAIN_OUT)/bench/obj/bench; \
	fi; \
	test -x "$$bench" || { echo "sustain-sim: no bench binary at $$bench"; exit 1; }; \
	mkdir -p $(LOG_DIR); \
	log=$(LOG_DIR)/sustain_$(SUSTAIN_MS)ms_rates$(SUSTAIN_RATES)_seed$(SUSTAIN_SEED).log; \
	echo "sustain-sim: $(SUSTAIN_MS) ms, LINK_RATE $(SUSTAIN_RATES), seed $(SUSTAIN_SEED), log in $$log"; \
	timeout $$(( 600 + 120 * $(firstword $(subst ., ,$(SUSTAIN_MS))) )) "$$bench" +test=sustain +ms=$(SUSTAIN_MS) +seed=$(SUSTAIN_SEED) +rates=$(SUSTAIN_RATES) \
	  +period_ns=10.8507 > $$log 2>&1 & pid=$$!; \
	tail --pid=$$pid -n +1 -f $$log | grep --line-buffered -E 'sustain|ERROR|BENCH' || true; \
	wait $$pid || { echo "sustain-sim: the run stopped with status $$?"; exit 1; }; \
	test "$$(grep -E '^BENCH ' $$log | tail -1)" = "BENCH PASS" || { echo "sustain-sim: FAIL"; exit 1; }; \
	echo "sustain-sim: PASS"

ci-place:
	$(MAKE) --no-print-directory place-report
	signoff run signoff/raton_rp3.toml --early $(STAGE_DIR)/3_5_place_dp.odb --out build/signoff/ci_early

# Full build to GDS, the sign-off run and the project's own checks, outside CI
.PHONY: signoff
# Every check runs, and the target fails at the end if any of them failed
signoff: gds handoff
	@failed=""; \
	signoff run signoff/raton_rp3.toml --out build/signoff/full || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory check-floorplan FLOORPLAN_CHECK_DB=$(STAGE_DIR)/6_final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory scan-shift-sim SCAN_DB=$(STAGE_DIR)/6_final.odb || failed="$$failed scan-shift-sim"; \
	$(MAKE) --no-print-directory xcheck-sim || failed="$$failed xcheck-sim"; \
	$(MAKE) --no-print-directory sustain-sim SUSTAIN_BENCH=$(ROOT)/build/signoff/full/bench/obj/bench SUSTAIN_MS=8 \
	  || failed="$$failed sustain-sim"; \
	$(MAKE) --no-print-directory sustain-sim SUSTAIN_BENCH=$(ROOT)/build/signoff/full/bench/obj/bench SUSTAIN_MS=8 \
	  SUSTAIN_RATES=f || failed="$$failed sustain-sim-r4"; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(STAGE_DIR)/6_final.odb CLOCK_SPEF=$(FINAL_PARASITICS) \
	  || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory model-check || failed="$$failed model-check"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

include $(ROOT)/scripts/checks.mk

clean:
	rm -rf $(FLOW_BUILD) $(STAGE_DIR)

FORCE:
