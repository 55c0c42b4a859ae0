FLOW_DIR     := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)
BUILD_DIR    ?= $(PROJECT_ROOT)/build
NUM_CORES    := 4

ORFS_WORK      = $(BUILD_DIR)/orfs
FLOW_OUT       = $(BUILD_DIR)/flow
SYNTH_NETLIST  = $(ORFS_WORK)/results/asap7/fonyod_dsc/base/1_2_yosys.v
CONSTRAINTS    = $(wildcard $(PROJECT_ROOT)/constraints/*.tcl $(PROJECT_ROOT)/constraints/*.sdc)

# DFFHQx4 has no scan twin. The platform sets its own list, so the whole list goes on the command line.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
       PROJECT_ROOT=$(PROJECT_ROOT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)'

# Own stages run from the project root, one OpenROAD session each. Every stage reads the constraints afresh,
# so only the timing-driven stages depend on them.
# A constraint whose object matches nothing (a port, pin, instance, net or clock not found) stops the stage, as an error does.
# Each stage writes its database under a temporary name and renames it as its last step, so that a stage stopped part
# way leaves no database that make would take as done. A recipe that fails later loses its target (.DELETE_ON_ERROR).
# The second argument adds settings to the stage's environment, and the third names the log of a script run twice.
stage = mkdir -p $(FLOW_OUT)/logs && cd $(PROJECT_ROOT) && \
        FLOW_OUT=$(FLOW_OUT) SYNTH_NETLIST=$(SYNTH_NETLIST) STAGE_LOG=$(FLOW_OUT)/logs/$(or $(3),$(1)).log $(2) \
        openroad -no_init -threads $(NUM_CORES) -exit $(FLOW_DIR)/$(1).tcl > $(FLOW_OUT)/logs/$(or $(3),$(1)).log 2>&1 || \
        { tail -n 30 $(FLOW_OUT)/logs/$(or $(3),$(1)).log; exit 1; }; \
        ! grep -E 'STA-(0349|0351|0361|0363|0366|0471)\]' $(FLOW_OUT)/logs/$(or $(3),$(1)).log

.PHONY: synth floorplan place clean-flow

# Synthesis and placement run on 4 threads, also when a later stage's target asks for them with its own count.
$(SYNTH_NETLIST) $(FLOW_OUT)/2_1_floorplan.odb $(FLOW_OUT)/2_2_scan.odb $(FLOW_OUT)/2_3_pdn.odb \
  $(FLOW_OUT)/3_0_global_place.odb $(FLOW_OUT)/3_1_stitch.odb $(FLOW_OUT)/3_2_place.odb: NUM_CORES := 4

# Only the netlist is taken from ORFS. Its own synth target would also read the SDC from a copy in its results,
# where the files that the SDC sources are missing.
synth:
	$(ORFS) $(SYNTH_NETLIST)

# ORFS remakes its canonical RTLIL only when a source or library changes, so a settings change clears it first.
$(SYNTH_NETLIST): $(wildcard $(PROJECT_ROOT)/rtl/*.sv) $(FLOW_DIR)/config.mk $(FLOW_DIR)/synth_canonicalize.tcl
	$(ORFS) clean_synth
	$(ORFS) $(SYNTH_NETLIST)

$(FLOW_OUT)/2_1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pins.tcl $(FLOW_DIR)/load.tcl
	$(call stage,floorplan)

$(FLOW_OUT)/2_2_scan.odb: $(FLOW_OUT)/2_1_floorplan.odb $(FLOW_DIR)/scan_swap.tcl
	$(call stage,scan_swap)

$(FLOW_OUT)/2_3_pdn.odb: $(FLOW_OUT)/2_2_scan.odb $(FLOW_DIR)/pdn.tcl
	$(call stage,pdn)

$(FLOW_OUT)/3_0_global_place.odb: $(FLOW_OUT)/2_3_pdn.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/pins.tcl $(CONSTRAINTS)
	$(call stage,global_place)

$(FLOW_OUT)/3_1_stitch.odb: $(FLOW_OUT)/3_0_global_place.odb $(FLOW_DIR)/stitch.tcl $(FLOW_DIR)/scan_stitch.tcl $(CONSTRAINTS)
	$(call stage,stitch)

$(FLOW_OUT)/3_2_place.odb: $(FLOW_OUT)/3_1_stitch.odb $(FLOW_DIR)/detail_place.tcl $(FLOW_DIR)/timing_report.tcl $(CONSTRAINTS)
	$(call stage,detail_place)

floorplan: $(FLOW_OUT)/2_3_pdn.odb

place: $(FLOW_OUT)/3_2_place.odb

clean-flow:
	rm -rf $(FLOW_OUT)
