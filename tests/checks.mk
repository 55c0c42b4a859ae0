.PHONY: xcheck scan-shift

# FOUR-STATE RESET CHECK
# XCHECK_PATCH applies a patch to a copy of the RTL first, for example tests/cases/xcheck_lost_reset.patch.
XCHECK_PATCH ?=

xcheck:
	cd $(PROJECT_ROOT) && tests/xcheck/run.sh $(addprefix --patch ,$(XCHECK_PATCH))

# SCAN SHIFT
# SCAN_SHIFT_CASE is sourced on the database before the netlist is written, for example
# tests/cases/scan_shift_broken_chain.tcl.
SCAN_SHIFT_DB   ?= $(FLOW_OUT)/3_2_place.odb
SCAN_SHIFT_CASE ?=

scan-shift: $(SCAN_SHIFT_DB)
	cd $(PROJECT_ROOT) && tests/scan_shift/run.sh --db $(SCAN_SHIFT_DB) $(addprefix --case ,$(SCAN_SHIFT_CASE))
