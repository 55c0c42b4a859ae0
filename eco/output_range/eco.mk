# OUTPUT RANGE ECO
# Release 1.2 adds OUTPUT_RANGE as a functional ECO on release 1.1's routed database. The base sources stay as they are,
# and the change is a set of patches applied to a copy of them under build/, which is synthesized with the base's own
# synthesis settings.
ECO_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ECO_BUILD    = $(BUILD_DIR)/eco/output_range
ECO_SOURCE   = $(ECO_BUILD)/source
ECO_PATCHES  = $(ECO_DIR)/rtl.patch $(ECO_DIR)/model.patch $(ECO_DIR)/bench.patch
ECO_CONFIG   = signoff/fonyod_dsc_output_range.toml
ECO_ORFS     = $(ECO_BUILD)/orfs
ECO_NETLIST  = $(ECO_ORFS)/results/asap7/fonyod_dsc/base/1_2_yosys.v
ECO_OUT      = $(ECO_BUILD)/flow
BASE_SOURCES = $(wildcard $(PROJECT_ROOT)/rtl/*.sv $(PROJECT_ROOT)/tb/*.sv $(PROJECT_ROOT)/tb/models/*.sv \
               $(PROJECT_ROOT)/model/*.py) $(PROJECT_ROOT)/tests/gen_cases.py $(PROJECT_ROOT)/design.json

.PHONY: eco-source eco-synth eco-bench

# PATCHED COPY
# The copy holds everything that synthesis and the bench read. Its design description names the copied files from the
# project's root, where the sign-off command and the bench run.
$(ECO_BUILD)/design.json: $(BASE_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	cd $(PROJECT_ROOT) && cp -R rtl tb model constraints flow design.json $(ECO_SOURCE)/ && \
	  cp tests/gen_cases.py $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done
	$(PYTHON) $(ECO_DIR)/design_paths.py $(ECO_SOURCE)/design.json $(patsubst $(PROJECT_ROOT)/%,%,$(ECO_SOURCE)) > $@.part
	mv $@.part $@

eco-source: $(ECO_BUILD)/design.json

# SYNTHESIS OF THE COPY
# The base's ORFS settings (flow/config.mk) read the copy's design description and constraints.
ECO_SYNTH = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(ECO_SOURCE)/flow/config.mk WORK_HOME=$(ECO_ORFS) \
            PROJECT_ROOT=$(ECO_SOURCE) NUM_CORES=4 DONT_USE_CELLS='$(DONT_USE_CELLS)'

$(ECO_NETLIST): $(ECO_BUILD)/design.json
	$(ECO_SYNTH) clean_synth
	$(ECO_SYNTH) $(ECO_NETLIST)

eco-synth: $(ECO_NETLIST)

# FUNCTION OF THE PATCHED COPY
eco-bench: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff_eco_bench

# The flow's own stages run again on the ECO's folder in a second make, with FLOW_OUT there and the ECO database taken
# as done. The rules below are read only by the first.
ifndef ECO_SUBMAKE

BASE_OUT     = $(BUILD_DIR)/flow
ECO_EDITS    = $(ECO_BUILD)/edits.txt
ECO_LEF      = $(FLOW_HOME)/platforms/asap7/lef
ECO_LIBERTY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_CELLS    = $(ECO_LEF)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ECO_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(ECO_LEF)/fakeram_256x128.lef \
               $(foreach family,AO OA INVBUF SIMPLE,$(foreach vt,LVT RVT SLVT,$(wildcard $(ECO_LIBERTY)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2*.lib.gz))) \
               $(foreach vt,LVT RVT SLVT,$(ECO_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
# The flow's stages after the ECO's route run from a copy of release 1.1's stage scripts with two patches: the swap
# stage makes no clock swaps, since the ECO keeps the frozen clock tree (swap.patch), and the finish stage takes the
# database named in FINISH_INPUT, the ECO's late hold repair (finish.patch).
ECO_BACKEND  = $(ECO_BUILD)/backend
ECO_MAKE     = $(MAKE) ECO_SUBMAKE=1 FLOW_OUT=$(ECO_OUT) VIEW_CHECK=$(ECO_BUILD)/view_check BACKEND_DIR=$(ECO_BACKEND) \
               FLOW_DIR=$(ECO_BACKEND) -o $(ECO_OUT)/5_3_eco.odb

.PHONY: eco-edits eco-stage eco-final eco-views eco-checks eco-signoff eco-picture

# EDITS
# The scan outputs are driven by the chains in the base and tied low in the RTL, as the configuration's [[inserted]] says.
$(ECO_EDITS): $(BASE_OUT)/6_final.odb $(ECO_NETLIST) $(ECO_DIR)/../netlist_patch.py
	$(PYTHON) $(ECO_DIR)/../netlist_patch.py --ignore-port 'scan_out*' --keep-unloaded $(BASE_OUT)/6_final.v $(ECO_NETLIST) $(ECO_CELLS) \
	  > $@.part || { grep '^# differs' $@.part | head -n 20; exit 1; }
	mv $@.part $@
	grep '^# [a-zA-Z ,]* [0-9]*$$' $@

eco-edits: $(ECO_EDITS)

# ECO STAGE
# Two sessions, each with its database: eco.tcl edits, places, clocks, stitches and repairs, and eco_route.tcl routes
# the changed nets, so that a change to the route alone starts from the placed database.
$(ECO_OUT)/5_3_eco_placed.odb: $(ECO_EDITS) $(ECO_DIR)/eco.tcl $(BASE_OUT)/6_final.odb
	mkdir -p $(ECO_OUT)/logs $(ECO_OUT)/reports && cd $(PROJECT_ROOT) && \
	FLOW_OUT=$(ECO_OUT) ECO_BASE=$(BASE_OUT)/6_final.odb ECO_EDITS=$(ECO_EDITS) PROJECT_ROOT=$(PROJECT_ROOT) \
	openroad -no_init -threads 8 -exit $(ECO_DIR)/eco.tcl > $(ECO_OUT)/logs/eco.log 2>&1 || \
	  { tail -n 30 $(ECO_OUT)/logs/eco.log; exit 1; }; \
	! grep -E 'STA-(0349|0351|0361|0363|0366|0471)\]' $(ECO_OUT)/logs/eco.log

$(ECO_OUT)/5_3_eco.odb: $(ECO_OUT)/5_3_eco_placed.odb $(ECO_DIR)/eco_route.tcl
	cd $(PROJECT_ROOT) && FLOW_OUT=$(ECO_OUT) PROJECT_ROOT=$(PROJECT_ROOT) STAGE_LOG=$(ECO_OUT)/logs/eco_route.log \
	openroad -no_init -threads 8 -exit $(ECO_DIR)/eco_route.tcl > $(ECO_OUT)/logs/eco_route.log 2>&1 || \
	  { tail -n 30 $(ECO_OUT)/logs/eco_route.log; exit 1; }; \
	! grep -E 'STA-(0349|0351|0361|0363|0366|0471)\]' $(ECO_OUT)/logs/eco_route.log

eco-stage: $(ECO_OUT)/5_3_eco.odb

# SWAPS AND FINISH
# The base's swap stage mends what the ECO's re-route left under the margins, and its finish stage fills, streams and
# extracts, each on the ECO's folder.
# The copy keeps the flow files' dates (cp -p), and a stamp of its own marks it done.
$(ECO_BACKEND)/patched: $(wildcard $(PROJECT_ROOT)/flow/*) $(ECO_DIR)/swap.patch $(ECO_DIR)/finish.patch
	rm -rf $(ECO_BACKEND) && mkdir -p $(ECO_BACKEND) && cp -Rp $(PROJECT_ROOT)/flow/. $(ECO_BACKEND)/
	for patch in swap finish; do patch -p2 --no-backup-if-mismatch -d $(ECO_BACKEND) < $(ECO_DIR)/$$patch.patch || exit 1; done
	touch $@

# LATE HOLD REPAIR
# Delay cells at the register inputs that the swap stage left under the hold margin, placed and routed on the swapped
# database (eco_hold.tcl); the finish stage then takes its database.
$(ECO_OUT)/5_5_hold.odb: $(ECO_OUT)/5_4_swap.odb $(ECO_DIR)/eco_hold.tcl
	cd $(PROJECT_ROOT) && FLOW_OUT=$(ECO_OUT) PROJECT_ROOT=$(PROJECT_ROOT) STAGE_LOG=$(ECO_OUT)/logs/eco_hold.log \
	openroad -no_init -threads 8 -exit $(ECO_DIR)/eco_hold.tcl > $(ECO_OUT)/logs/eco_hold.log 2>&1 || \
	  { tail -n 30 $(ECO_OUT)/logs/eco_hold.log; exit 1; }; \
	! grep -E 'STA-(0349|0351|0361|0363|0366|0471)\]' $(ECO_OUT)/logs/eco_hold.log

# One-corner sessions on the final database, as the swap stage's, write reports/margins_late_MODE_CORNER.txt.
ECO_MARGINS = cd $(PROJECT_ROOT) && for run in func_slow func_fast shift_slow shift_fast; do \
    FLOW_OUT=$(ECO_OUT) DATABASE=$(ECO_OUT)/6_final.odb SPEF=$(ECO_OUT)/6_final.spef MODE=$${run%_*} CORNER=$${run\#*_} \
    MARGIN_REPORT=$(ECO_OUT)/reports/margins_late_$$run.txt \
      openroad -no_init -threads 2 -exit $(ECO_BACKEND)/margin_check.tcl > $(ECO_OUT)/logs/margins_late_$$run.log 2>&1 & \
  done; wait; \
  for run in func_slow func_fast shift_slow shift_fast; do \
    grep '^margin check' $(ECO_OUT)/logs/margins_late_$$run.log || { tail -n 30 $(ECO_OUT)/logs/margins_late_$$run.log; exit 1; }; \
  done

eco-final: $(ECO_OUT)/5_3_eco.odb $(ECO_BACKEND)/patched
	$(ECO_MAKE) $(ECO_OUT)/5_4_swap.odb
	$(MAKE) $(ECO_OUT)/5_5_hold.odb
	if [ $(ECO_OUT)/5_5_hold.odb -nt $(ECO_OUT)/6_final.odb ]; then rm -f $(ECO_OUT)/6_final.odb; fi
	FINISH_INPUT=$(ECO_OUT)/5_5_hold.odb $(ECO_MAKE) $(ECO_OUT)/6_final.odb
	$(ECO_MARGINS)

# VIEWS AND OWN CHECKS ON THE ECO DATABASE
eco-views: $(ECO_BACKEND)/patched
	$(ECO_MAKE) views

eco-checks: $(ECO_BACKEND)/patched
	rm -f $(ECO_BUILD)/checks_failed.txt
	$(ECO_MAKE) backend-checks || echo backend-checks >> $(ECO_BUILD)/checks_failed.txt
	cd $(PROJECT_ROOT) && tests/scan_shift/run.sh --db $(ECO_OUT)/6_final.odb --out $(ECO_BUILD)/scan_shift || \
	  echo scan-shift >> $(ECO_BUILD)/checks_failed.txt
	cd $(PROJECT_ROOT) && tests/xcheck/run.sh --patch $(ECO_DIR)/rtl.patch --out $(ECO_BUILD)/xcheck || \
	  echo xcheck >> $(ECO_BUILD)/checks_failed.txt
	$(ECO_MAKE) -j2 view-check || echo view-check >> $(ECO_BUILD)/checks_failed.txt
	@if [ -s $(ECO_BUILD)/checks_failed.txt ]; then echo "eco-checks: failed:" $$(cat $(ECO_BUILD)/checks_failed.txt); exit 1; fi

eco-picture: $(ECO_BACKEND)/patched
	$(ECO_MAKE) picture

# SIGN-OFF OF THE ECO
eco-signoff: $(ECO_NETLIST)
	test -f $(ECO_OUT)/6_final.odb || { echo "eco-signoff: no ECO database"; exit 1; }
	signoff run $(ECO_CONFIG) -j 10 --record --out $(BUILD_DIR)/signoff_eco || echo eco-signoff >> $(SIGNOFF_FAILED)

endif
