BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLOCK_TCL    = $(BACKEND_DIR)/skew_plan.tcl $(BACKEND_DIR)/clock_arrival.tcl
REPORT_TCL   = $(BACKEND_DIR)/stage_report.tcl
FIGURES      = $(FLOW_OUT)/figures
CHECKS       = $(PROJECT_ROOT)/scripts

.PHONY: cts route eco finish backend-checks

$(FLOW_OUT)/4_1_cts.odb: $(FLOW_OUT)/3_2_place.odb $(BACKEND_DIR)/cts.tcl $(CLOCK_TCL) $(REPORT_TCL)
	$(call stage,cts)

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/4_1_cts.odb $(BACKEND_DIR)/route.tcl $(REPORT_TCL)
	$(call stage,route)

$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/5_2_route.odb $(BACKEND_DIR)/eco.tcl $(REPORT_TCL)
	$(call stage,eco)

$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/5_3_eco.odb $(BACKEND_DIR)/finish.tcl $(BACKEND_DIR)/layout_image.py $(REPORT_TCL)
	$(call stage,finish)

cts: $(FLOW_OUT)/4_1_cts.odb

route: $(FLOW_OUT)/5_2_route.odb

eco: $(FLOW_OUT)/5_3_eco.odb

finish: $(FLOW_OUT)/6_final.odb

# Clock, area and outline figures of the final database, each held to its target, and the skew plan table
backend-checks: $(FLOW_OUT)/6_final.odb
	cd $(PROJECT_ROOT) && DATABASE=$< FIGURES=$(FIGURES) \
	  openroad -no_init -threads $(NUM_CORES) -exit $(CHECKS)/backend_figures.tcl > $(FLOW_OUT)/logs/backend_figures.log 2>&1
	cd $(PROJECT_ROOT) && status=0; \
	for check in check_insertion check_skew check_offsets; do \
	  tclsh $(CHECKS)/$$check.tcl $(FIGURES)/clock_arrivals.csv || status=1; \
	done; \
	tclsh $(CHECKS)/skew_table.tcl $(FIGURES)/clock_arrivals.csv doc/skew_plan.rst || status=1; \
	for check in check_hold_area check_slvt; do \
	  tclsh $(CHECKS)/$$check.tcl $(FIGURES)/cells.csv || status=1; \
	done; \
	tclsh $(CHECKS)/check_utilization.tcl $(FIGURES)/layout.txt || status=1; \
	exit $$status
