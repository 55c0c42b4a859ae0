PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR    := $(PROJECT_ROOT)/build
CONFIG       := signoff/fonyod_dsc.toml
PYTHON       ?= python3

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/backend.mk
include tests/checks.mk

.PHONY: cases model-test bench mutants coverage early check-floorplan ci signoff clean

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
early: $(FLOW_OUT)/3_2_place.odb
	signoff run $(CONFIG) --early $< --out $(BUILD_DIR)/signoff_early

check-floorplan: $(FLOW_OUT)/3_2_place.odb
	cd $(PROJECT_ROOT) && openroad -no_init -exit tests/check_floorplan.tcl

# WHOLE SIGN-OFF, outside CI
signoff: $(FLOW_OUT)/6_final.odb
	-$(MAKE) backend-checks
	signoff run $(CONFIG) --out $(BUILD_DIR)/signoff_full

clean:
	rm -rf $(BUILD_DIR)/*
