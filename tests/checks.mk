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

# VIEW CHECK
# The block as a cell, from its abstract and its early and late timing models in a wrapper, against the flat routed
# block, for each mode and corner, both timed with the whole SDC. The flat sessions are kept between runs, and
# VIEW_CHECK_CASE is sourced in each model session before the models are read, for example
# tests/cases/view_check_late_only.tcl or tests/cases/view_check_slow_as_fast.tcl. Two flat sessions run at once
# under make -j2, so each takes two threads. A warning in any session fails the check, since a constraint that
# matched nothing would change the figures without an error.
VIEW_CHECK         = $(BUILD_DIR)/view_check
VIEW_CHECK_CASE   ?=
VIEW_CHECK_RUNS    = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode)_%))
VIEW_CHECK_FLAT    = $(VIEW_CHECK_RUNS:%=$(VIEW_CHECK)/flat/flat_%.csv)
VIEW_CHECK_OUT     = $(VIEW_CHECK)/$(if $(VIEW_CHECK_CASE),$(basename $(notdir $(VIEW_CHECK_CASE))),views)

.PHONY: view-check

$(VIEW_CHECK)/flat/flat_%.csv: $(DESIGN_VIEWS) $(SDC_VIEWS) $(addprefix $(PROJECT_ROOT)/tests/view_check/,flat.tcl groups.tcl)
	mkdir -p $(VIEW_CHECK)/flat && cd $(PROJECT_ROOT) && rm -f $@ && \
	VIEWS=$(VIEWS) VIEW_CHECK_OUT=$(VIEW_CHECK)/flat MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  sta -no_init -threads 2 -exit tests/view_check/flat.tcl > $(VIEW_CHECK)/flat/flat_$*.log 2>&1 && test -s $@ && \
	  ! grep -i warning $(VIEW_CHECK)/flat/flat_$*.log || \
	  { tail -n 20 $(VIEW_CHECK)/flat/flat_$*.log; rm -f $@; echo "view_check: flat session $* failed"; exit 1; }

view-check: $(VIEW_CHECK_FLAT) $(MODEL_VIEWS) $(VIEWS)/fonyod_dsc.lef
	rm -rf $(VIEW_CHECK_OUT) && mkdir -p $(VIEW_CHECK_OUT)
	cd $(PROJECT_ROOT) && status=0; \
	for run in $(VIEW_CHECK_RUNS); do \
	  VIEWS=$(VIEWS) VIEW_CHECK_OUT=$(VIEW_CHECK_OUT) VIEW_CHECK_FLAT=$(VIEW_CHECK)/flat/flat_$$run.csv \
	  VIEW_CHECK_CASE=$(abspath $(VIEW_CHECK_CASE)) MODE=$${run%_*} CORNER=$${run#*_} \
	    openroad -no_init -threads 1 -exit tests/view_check/wrapper.tcl > $(VIEW_CHECK_OUT)/model_$$run.log 2>&1 && \
	    ! grep -i warning $(VIEW_CHECK_OUT)/model_$$run.log || \
	    { tail -n 20 $(VIEW_CHECK_OUT)/model_$$run.log; rm -f $(VIEW_CHECK_OUT)/model_$$run.csv; \
	      echo "view_check: model session $$run failed"; status=1; }; \
	done; \
	tclsh tests/view_check/compare.tcl "$(VIEW_MODES)" "$(VIEW_CORNERS)" $(VIEW_CHECK_OUT)/view_check \
	  $(VIEW_CHECK_FLAT) $(VIEW_CHECK_RUNS:%=$(VIEW_CHECK_OUT)/model_%.csv) || status=1; \
	exit $$status
