# ============================================================================
# Makefile  Synthesis and physical design of kinneret_chip
# ============================================================================

include flow/config.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# The synthesis settings append to these, so ORFS must not inherit them
unexport DONT_USE_CELLS LIB_FILES

export BUILD_DIR = $(abspath build/flow)

ORFS     = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
           WORK_HOME=$(BUILD_DIR)/orfs NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)
ORFS_OUT = $(BUILD_DIR)/orfs/results/ihp-sg13g2/kinneret_chip/base
SYNTH_DB = $(ORFS_OUT)/1_synth.odb

.PHONY: all synth floorplan pads macros scan pdn global_place repair_timing \
        detail_place place picture clean ci model-test xcheck check-floorplan \
        signoff-function signoff-early

all: place

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DB)

# ORFS does not see a change of its settings, so its results go first
$(SYNTH_DB): $(VERILOG_FILES) $(wildcard constraints/*.sdc) flow/config.mk flow/keep_pads.tcl
	mkdir -p $(BUILD_DIR)/logs
	rm -f $(ORFS_OUT)/1_*
	$(ORFS) synth 2>&1 | tee $(BUILD_DIR)/logs/1_synth.log
	test -f $@ && touch $@
	cp $(ORFS_OUT)/1_2_yosys.v $(BUILD_DIR)/1_synth.v
	cp $(BUILD_DIR)/orfs/reports/ihp-sg13g2/kinneret_chip/base/synth_stat.txt $(BUILD_DIR)/1_synth_stat.txt

# ----------------------------------------------------------------------------
# Physical stages, each from the previous stage's database
# ----------------------------------------------------------------------------

# $(1) database written, $(2) database read, $(3) script
define stage
$(BUILD_DIR)/$(1).odb: $(2) flow/$(3).tcl flow/load.tcl flow/config.mk $(wildcard constraints/*.sdc)
	mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) flow/$(3).tcl > $(BUILD_DIR)/logs/$(1).log 2>&1 || (tail -5 $(BUILD_DIR)/logs/$(1).log; exit 1)
	test -f $$@
endef

$(eval $(call stage,2_floorplan,$(SYNTH_DB),floorplan))
$(eval $(call stage,3_pads,$(BUILD_DIR)/2_floorplan.odb,pads))
$(eval $(call stage,4_macros,$(BUILD_DIR)/3_pads.odb,macros))
$(eval $(call stage,5_scan,$(BUILD_DIR)/4_macros.odb,scan))
$(eval $(call stage,6_pdn,$(BUILD_DIR)/5_scan.odb,pdn))
$(eval $(call stage,7_global_place,$(BUILD_DIR)/6_pdn.odb,global_place))
$(eval $(call stage,8_repair_timing,$(BUILD_DIR)/7_global_place.odb,repair_timing))
$(eval $(call stage,9_detail_place,$(BUILD_DIR)/8_repair_timing.odb,detail_place))

floorplan:     $(BUILD_DIR)/2_floorplan.odb
pads:          $(BUILD_DIR)/3_pads.odb
macros:        $(BUILD_DIR)/4_macros.odb
scan:          $(BUILD_DIR)/5_scan.odb
pdn:           $(BUILD_DIR)/6_pdn.odb
global_place:  $(BUILD_DIR)/7_global_place.odb
repair_timing: $(BUILD_DIR)/8_repair_timing.odb
detail_place:  $(BUILD_DIR)/9_detail_place.odb
place:         detail_place picture

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------

picture: $(BUILD_DIR)/9_detail_place.png

# The GUI's save_image fails on this build (GUI-0078), so OpenROAD writes the
# outlines and KLayout draws them
$(BUILD_DIR)/9_detail_place.png: $(BUILD_DIR)/9_detail_place.odb flow/picture.tcl flow/picture.py
	$(OPENROAD) flow/picture.tcl > $(BUILD_DIR)/logs/picture.log 2>&1
	klayout -zz -r flow/picture.py >> $(BUILD_DIR)/logs/picture.log 2>&1
	test -f $@

# ----------------------------------------------------------------------------
# Own checks and sign-off runs
# ----------------------------------------------------------------------------

model-test:
	python3 model/test_model.py

xcheck:
	tests/xcheck/run_xcheck.sh

check-floorplan: $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/9_detail_place.odb
	CHECK_PART=floorplan CHECK_DB=$(BUILD_DIR)/2_floorplan.odb \
	  $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/logs/check_floorplan.log | grep -E '^(pass|fail)|FLOORPLAN'
	CHECK_PART=placed CHECK_DB=$(BUILD_DIR)/9_detail_place.odb \
	  $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee -a $(BUILD_DIR)/logs/check_floorplan.log | grep -E '^(pass|fail)|FLOORPLAN'
	grep -c "FLOORPLAN PASS" $(BUILD_DIR)/logs/check_floorplan.log | grep -qx 2

SIGNOFF_CHECKS ?= lock,design,bench

signoff-function:
	signoff run signoff/kinneret_chip.toml --only $(SIGNOFF_CHECKS) -j $(NUM_CORES) --out build/signoff/function

signoff-early: $(BUILD_DIR)/9_detail_place.odb
	signoff run signoff/kinneret_chip.toml --early $(BUILD_DIR)/9_detail_place.odb -j $(NUM_CORES)

# The test command of the README, run by .ci/run
ci: model-test xcheck signoff-function place check-floorplan signoff-early

clean:
	rm -rf $(BUILD_DIR)
