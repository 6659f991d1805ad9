# Scan shift, unknown-output and clock tree checks

CHECKS_DIR := $(ROOT)/build/checks
CHECK_CASES_DIR := $(ROOT)/tests/cases
CLOCK_DB ?= $(STAGE_DIR)/4_1_cts.odb
CLOCK_SPEF ?=
SCAN_DB ?= $(STAGE_DIR)/3_5_place_dp.odb
MODEL_DB ?= $(STAGE_DIR)/6_final.odb
MODEL_SPEF ?= $(FINAL_PARASITICS)
MODEL_LIBS ?= $(filter-out %_early.lib,$(wildcard $(STAGE_DIR)/handoff/raton_rp3_*.lib))

.PHONY: scan-shift-sim xcheck-sim clock-report model-check checks-cases

scan-shift-sim: $(SCAN_DB)
	$(ROOT)/scripts/scan_shift_sim --db $< --build $(CHECKS_DIR)/scan_shift

xcheck-sim:
	$(ROOT)/scripts/xcheck_sim --build $(CHECKS_DIR)/xcheck

clock-report: $(CLOCK_DB)
	MACRO_DIR=$(MACRO_DIR) CLOCK_REPORT_BUILD=$(CHECKS_DIR)/clock_report CLOCK_REPORT_SPEF=$(CLOCK_SPEF) \
	  tclsh $(ROOT)/scripts/clock_report.tcl $<

model-check: $(MODEL_DB) $(MODEL_SPEF)/ss_100C_1v60.spef $(MODEL_LIBS)
	MACRO_DIR=$(MACRO_DIR) MODEL_CHECK_BUILD=$(CHECKS_DIR)/model_check \
	  tclsh $(ROOT)/scripts/model_check.tcl $(MODEL_DB) $(MODEL_SPEF) $(MODEL_LIBS)

# Run a check on a bad case: it must fail, and print the case's expected line
define expect_failure
	@echo "case $(1): expecting the check to fail"
	@mkdir -p $(CHECKS_DIR)
	@if $(2) > $(CHECKS_DIR)/case_$(1).log 2>&1; then \
	  echo "case $(1): the check passed a bad input"; exit 1; \
	fi
	@expected="$$(sed -n 's/^# expect: //p' $(CHECK_CASES_DIR)/$(1).*)"; \
	test -n "$$expected"; \
	grep -F "$$expected" $(CHECKS_DIR)/case_$(1).log || \
	  { echo "case $(1): missing '$$expected'"; tail -5 $(CHECKS_DIR)/case_$(1).log; exit 1; }
	@echo "case $(1): rejected as expected"
endef

checks-cases: $(STAGE_DIR)/3_5_place_dp.odb $(CLOCK_DB) $(MODEL_DB) $(MODEL_SPEF)/ss_100C_1v60.spef $(MODEL_LIBS)
	$(call expect_failure,xcheck_irq_unreset,$(ROOT)/scripts/xcheck_sim --build $(CHECKS_DIR)/xcheck_case \
	  --edit $(CHECK_CASES_DIR)/xcheck_irq_unreset.py)
	$(call expect_failure,scan_chain_cut,$(ROOT)/scripts/scan_shift_sim --db $(STAGE_DIR)/3_5_place_dp.odb \
	  --build $(CHECKS_DIR)/scan_shift_case --edit $(CHECK_CASES_DIR)/scan_chain_cut.py)
	$(call expect_failure,clock_skew_tight,env $$(grep -v '^#' $(CHECK_CASES_DIR)/clock_skew_tight.env) \
	  MACRO_DIR=$(MACRO_DIR) CLOCK_REPORT_BUILD=$(CHECKS_DIR)/clock_report_case \
	  tclsh $(ROOT)/scripts/clock_report.tcl $(CLOCK_DB))
	python3 $(CHECK_CASES_DIR)/model_late_output.py $(filter %_func_r4_slow.lib,$(MODEL_LIBS)) \
	  $(CHECKS_DIR)/model_case/raton_rp3_func_r4_slow.lib
	$(call expect_failure,model_late_output,env MACRO_DIR=$(MACRO_DIR) MODEL_CHECK_BUILD=$(CHECKS_DIR)/model_check_case \
	  tclsh $(ROOT)/scripts/model_check.tcl $(MODEL_DB) $(MODEL_SPEF) $(filter-out %_func_r4_slow.lib,$(MODEL_LIBS)) \
	  $(CHECKS_DIR)/model_case/raton_rp3_func_r4_slow.lib)
