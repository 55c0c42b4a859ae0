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
