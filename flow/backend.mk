BACKEND_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CLOCK_TCL    = $(BACKEND_DIR)/skew_plan.tcl $(BACKEND_DIR)/clock_arrival.tcl
REPORT_TCL   = $(BACKEND_DIR)/stage_report.tcl $(BACKEND_DIR)/parasitics.tcl
FIGURES      = $(FLOW_OUT)/figures
CHECKS       = $(PROJECT_ROOT)/scripts

.PHONY: cts route eco finish views picture backend-checks

# The stages after placement run on a fixed number of threads, so that they repeat exactly: 8, and 12 for the three
# that route in detail.
$(FLOW_OUT)/4_1_cts.odb $(FLOW_OUT)/5_1_global_route.odb $(FLOW_OUT)/5_4_swap.odb $(FLOW_OUT)/6_final.odb: NUM_CORES := 8
$(FLOW_OUT)/5_2_route.odb $(FLOW_OUT)/5_3_eco.odb $(FLOW_OUT)/5_5_hold.odb: NUM_CORES := 12

$(FLOW_OUT)/4_1_cts.odb: $(FLOW_OUT)/3_2_place.odb $(BACKEND_DIR)/cts.tcl $(BACKEND_DIR)/scan_order.tcl $(CLOCK_TCL) $(REPORT_TCL)
	$(call stage,cts)

$(FLOW_OUT)/5_1_global_route.odb: $(FLOW_OUT)/4_1_cts.odb $(BACKEND_DIR)/global_route.tcl $(REPORT_TCL)
	$(call stage,global_route)

$(FLOW_OUT)/5_2_route.odb: $(FLOW_OUT)/5_1_global_route.odb $(BACKEND_DIR)/route.tcl $(REPORT_TCL)
	$(call stage,route)

# The clock-pin slew is judged at TT in a session of its own, before the ECO (the drivers that it mends) and after it.
$(FLOW_OUT)/5_3_eco.odb: $(FLOW_OUT)/5_2_route.odb $(BACKEND_DIR)/eco.tcl $(BACKEND_DIR)/eco_procs.tcl \
  $(BACKEND_DIR)/vt_swap.tcl $(BACKEND_DIR)/margins.tcl $(BACKEND_DIR)/eco_clock.tcl $(CLOCK_TCL) $(REPORT_TCL)
	$(call stage,eco_clock)
	$(call stage,eco,ECO_OUTPUT=$@.part)
	cd $(PROJECT_ROOT) && FLOW_OUT=$(FLOW_OUT) ECO_DATABASE=$@.part ECO_CLOCK_REPORT=$(FLOW_OUT)/reports/eco_clock_after.txt \
	  openroad -no_init -threads $(NUM_CORES) -exit $(BACKEND_DIR)/eco_clock.tcl > $(FLOW_OUT)/logs/eco_clock_after.log 2>&1 || \
	  { tail -n 30 $(FLOW_OUT)/logs/eco_clock_after.log; exit 1; }
	mv $@.part $@

# The ECO's re-route moves wires, and what it leaves under the timing targets is mended by threshold-voltage swaps
# on the routed wires. Sessions of one mode and one corner, as sign-off times them, then list the endpoints under the
# margins, a second round of swaps mends those, and the same sessions report what is left.
MARGIN_RUNS = func_slow func_fast shift_slow shift_fast

# The four sessions of round $(1) on database $(2) run side by side, two threads each, on the swap stage's extraction
# or on the SPEF named in $(3).
margin_checks = cd $(PROJECT_ROOT) && rm -f $(FLOW_OUT)/reports/margins_$(1)_*.txt && \
  for run in $(MARGIN_RUNS); do \
    FLOW_OUT=$(FLOW_OUT) DATABASE=$(2) SPEF=$(or $(3),$(FLOW_OUT)/eco_swap_before.spef) MODE=$${run%_*} CORNER=$${run\#*_} \
    MARGIN_REPORT=$(FLOW_OUT)/reports/margins_$(1)_$$run.txt \
      openroad -no_init -threads 2 -exit $(BACKEND_DIR)/margin_check.tcl > $(FLOW_OUT)/logs/margins_$(1)_$$run.log 2>&1 & \
  done; wait; \
  for run in $(MARGIN_RUNS); do \
    log=$(FLOW_OUT)/logs/margins_$(1)_$$run.log; \
    grep '^margin check' $$log && test -s $(FLOW_OUT)/reports/margins_$(1)_$$run.txt && \
      ! grep -E 'STA-(0349|0351|0361|0363|0366|0471)\]' $$log || { tail -n 30 $$log; exit 1; }; \
  done

$(FLOW_OUT)/5_4_swap.odb: $(FLOW_OUT)/5_3_eco.odb $(BACKEND_DIR)/eco_swap.tcl $(BACKEND_DIR)/eco_swap_apply.tcl \
  $(BACKEND_DIR)/vt_swap.tcl $(BACKEND_DIR)/margin_check.tcl $(BACKEND_DIR)/margins.tcl $(CLOCK_TCL) $(REPORT_TCL)
	$(call stage,eco_swap)
	$(call stage,eco_swap_apply,SWAP_OUTPUT=$(FLOW_OUT)/5_4_swap_first.odb)
	$(call margin_checks,first,$(FLOW_OUT)/5_4_swap_first.odb)
	$(call stage,eco_swap,SWAP_INPUT=$(FLOW_OUT)/5_4_swap_first.odb SWAP_ROUND=margin,eco_swap_margin)
	$(call stage,eco_swap_apply,SWAP_INPUT=$(FLOW_OUT)/5_4_swap_first.odb SWAP_ROUND=margin SWAP_OUTPUT=$@.part,eco_swap_margin_apply)
	$(call margin_checks,final,$@.part)
	mv $@.part $@

# What the swap stage's flavour swaps leave under the hold margin gets delay cells on the routed database, nets whose
# slew on the extracted wires comes within 5% of the limit get larger drivers or a split, and only the nets of the new
# and resized cells are routed again.
$(FLOW_OUT)/5_5_hold.odb: $(FLOW_OUT)/5_4_swap.odb $(BACKEND_DIR)/hold_fix.tcl $(BACKEND_DIR)/slew_fix.tcl $(BACKEND_DIR)/eco_procs.tcl \
  $(BACKEND_DIR)/margins.tcl $(CLOCK_TCL) $(REPORT_TCL)
	$(call stage,hold_fix,HOLD_OUTPUT=$@.part)
	mv $@.part $@

# The one-corner sessions judge the final database's own extraction once more (reports/margins_late_*).
$(FLOW_OUT)/6_final.odb: $(FLOW_OUT)/5_5_hold.odb $(BACKEND_DIR)/finish.tcl $(BACKEND_DIR)/def_stubs.py \
  $(BACKEND_DIR)/layout_image.py $(BACKEND_DIR)/margin_check.tcl $(REPORT_TCL)
	$(call stage,finish)
	$(call margin_checks,late,$@,$(FLOW_OUT)/6_final.spef)

cts: $(FLOW_OUT)/4_1_cts.odb

route: $(FLOW_OUT)/5_2_route.odb

eco: $(FLOW_OUT)/5_4_swap.odb

finish: $(FLOW_OUT)/6_final.odb

# HAND-OFF VIEWS
VIEWS        = $(FLOW_OUT)/views
VIEW_MODES   = func shift
VIEW_CORNERS = slow typical fast
DESIGN_VIEWS = $(addprefix $(VIEWS)/fonyod_dsc,.v .lef $(VIEW_CORNERS:%=_%.spef))
SDC_VIEWS    = $(VIEW_MODES:%=$(VIEWS)/fonyod_dsc_%.sdc)
MODEL_VIEWS  = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/fonyod_dsc_$(mode)_$(corner)_early.lib \
               $(VIEWS)/fonyod_dsc_$(mode)_$(corner)_late.lib))

# Each view is written in an OpenROAD session of its own, with MODE ($(1)) and CORNER ($(2)) in its environment.
# Its files ($(3)) are removed first and checked after, because write_spef writes nothing, without an error, when
# extraction found no wires.
view_log = $(FLOW_OUT)/logs/views$(if $(1),_$(1))$(if $(2),_$(2)).log
view = mkdir -p $(FLOW_OUT)/logs && cd $(PROJECT_ROOT) && rm -f $(3) && \
       FLOW_OUT=$(FLOW_OUT) VIEWS=$(VIEWS) MODE=$(1) CORNER=$(2) \
       openroad -no_init -threads $(NUM_CORES) -exit $(BACKEND_DIR)/views.tcl > $(view_log) 2>&1 && \
       ! grep -E 'STA-(0349|0351|0361|0363|0366|0471)\]' $(view_log) && \
       $(foreach file,$(3),test -s $(file) &&) true || \
       { tail -n 30 $(view_log); echo "views: failed, $(3) removed"; rm -f $(3); exit 1; }

# The mode and model sessions take two threads each, so that make -j2 runs two of them within four threads.
$(SDC_VIEWS) $(MODEL_VIEWS): NUM_CORES := 2

$(VIEWS)/fonyod_dsc.gds: $(FLOW_OUT)/6_final.odb
	mkdir -p $(VIEWS) && cp $(FLOW_OUT)/6_final.gds $@

$(DESIGN_VIEWS) &: $(FLOW_OUT)/6_final.odb $(BACKEND_DIR)/views.tcl
	$(call view,,,$(DESIGN_VIEWS))

$(SDC_VIEWS): $(VIEWS)/fonyod_dsc_%.sdc: $(DESIGN_VIEWS) $(BACKEND_DIR)/views.tcl $(CONSTRAINTS)
	$(call view,$*,,$@)

# One session writes the early and the late model of a mode and corner.
$(VIEWS)/fonyod_dsc_%_early.lib $(VIEWS)/fonyod_dsc_%_late.lib: $(SDC_VIEWS) $(DESIGN_VIEWS) $(BACKEND_DIR)/views.tcl
	$(call view,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(VIEWS)/fonyod_dsc_$*_early.lib $(VIEWS)/fonyod_dsc_$*_late.lib)

views: $(VIEWS)/fonyod_dsc.gds $(DESIGN_VIEWS) $(SDC_VIEWS) $(MODEL_VIEWS)

# LAYOUT PICTURE
# The cell counts per unit are printed from the log, and a log without them fails the target.
PICTURE     = $(FIGURES)/layout_final.png
PICTURE_LOG = $(FIGURES)/layout_boxes.log

$(PICTURE): $(FLOW_OUT)/6_final.odb $(BACKEND_DIR)/layout_boxes.tcl $(BACKEND_DIR)/layout_picture.py
	mkdir -p $(FIGURES) && cd $(PROJECT_ROOT) && rm -f $@ && \
	DATABASE=$< BOXES=$(FIGURES)/layout_boxes.txt \
	  openroad -no_init -threads 1 -exit $(BACKEND_DIR)/layout_boxes.tcl > $(PICTURE_LOG) 2>&1 && \
	  grep -q '^standard cells ' $(PICTURE_LOG) || { tail -n 30 $(PICTURE_LOG); exit 1; }
	sed -n '/^unit /,/^standard cells /p' $(PICTURE_LOG)
	$(PYTHON) $(BACKEND_DIR)/layout_picture.py $(FIGURES)/layout_boxes.txt $@

picture: $(PICTURE)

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
