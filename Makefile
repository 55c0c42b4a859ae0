PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR    := $(PROJECT_ROOT)/build
CONFIG       := signoff/fonyod_dsc.toml
PYTHON       ?= python3

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

include flow/flow.mk
include flow/backend.mk
include tests/checks.mk

.PHONY: cases model-test bench mutants coverage stitch early check-floorplan ci signoff clean

# MODEL AND CASES
cases:
	$(PYTHON) tests/gen_cases.py

model-test:
	$(PYTHON) -m model.selftest

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD_DIR)/signoff_mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD_DIR)/signoff_coverage

# PLACED DESIGN
# CI stops here to start early sign-off, and goes on to detailed placement beside it.
stitch: $(FLOW_OUT)/3_1_stitch.odb

early: $(FLOW_OUT)/3_2_place.odb
	signoff run $(CONFIG) --early $< --out $(BUILD_DIR)/signoff_early

check-floorplan: $(FLOW_OUT)/3_2_place.odb
	cd $(PROJECT_ROOT) && openroad -no_init -exit tests/check_floorplan.tcl

# WHOLE SIGN-OFF, outside CI
# The sign-off command and our own scripts run side by side once the final database is written. Every check runs
# even when an earlier one fails, and the target fails at the end if any did. A line that holds $(MAKE) runs even
# under make -n, so the sign-off command stands on a line of its own and the failures are collected in a file.
SIGNOFF_FAILED = $(BUILD_DIR)/signoff_failed.txt

.PHONY: signoff-command signoff-scripts

signoff: $(FLOW_OUT)/6_final.odb
	rm -f $(SIGNOFF_FAILED)
	$(MAKE) -j2 signoff-command signoff-scripts
	$(MAKE) check-margins || echo check-margins >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_FAILED)); exit 1; fi

# The command takes 10 cores, and our own scripts run beside it on at most 4.
signoff-command: $(FLOW_OUT)/6_final.odb
	signoff run $(CONFIG) -j 10 --record --out $(BUILD_DIR)/signoff_full || echo signoff >> $(SIGNOFF_FAILED)

signoff-scripts: $(FLOW_OUT)/6_final.odb
	$(MAKE) views || echo views >> $(SIGNOFF_FAILED)
	$(MAKE) backend-checks || echo backend-checks >> $(SIGNOFF_FAILED)
	$(MAKE) scan-shift SCAN_SHIFT_DB=$(FLOW_OUT)/6_final.odb || echo scan-shift >> $(SIGNOFF_FAILED)
	$(MAKE) xcheck || echo xcheck >> $(SIGNOFF_FAILED)
	$(MAKE) -j2 view-check || echo view-check >> $(SIGNOFF_FAILED)

# Sign-off's worst slack against the timing margins. MARGINS_REPORT can name another report, for example
# tests/cases/margins_signoff8.json, the figures of release 1.0's sign-off, which keep too little hold at FF.
MARGINS_REPORT ?= $(BUILD_DIR)/signoff_full/report.json

.PHONY: check-margins

check-margins:
	$(PYTHON) scripts/check_margins.py $(MARGINS_REPORT)

clean:
	rm -rf $(BUILD_DIR)/*
