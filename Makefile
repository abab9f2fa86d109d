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
        signoff-function signoff-early scan_chains cts shift_hold global_route detail_route eco eco_2 eco_3 \
        final route gds routed_picture views tm2-spacing clock-report signoff-full signoff \
        pad-list board-timing scan-shift scan-shift-fault em-check em-check-fault tm2-spacing-fault release signoff-release

all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# The layout steps depend on a stamp of each input file, rewritten only when
# the file's content changes, so a build folder kept from another checkout
# keeps every step whose inputs are unchanged
STAMPS  = $(BUILD_DIR)/stamps
content = $(patsubst %,$(STAMPS)/%.sha1,$(patsubst $(CURDIR)/%,%,$(1)))

$(STAMPS)/%.sha1: % FORCE
	@mkdir -p $(@D)
	@sha1sum < $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DB)

# ORFS does not see a change of its settings, so its results go first
$(SYNTH_DB): $(call content,$(VERILOG_FILES) $(wildcard constraints/*.sdc) flow/config.mk flow/keep_pads.tcl)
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
$(BUILD_DIR)/$(1).odb: $(2) $(call content,flow/$(3).tcl flow/load.tcl flow/config.mk $(wildcard constraints/*.sdc))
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
$(eval $(call stage,10_scan_chains,$(BUILD_DIR)/9_detail_place.odb,scan_chains))
$(eval $(call stage,11_cts,$(BUILD_DIR)/10_scan_chains.odb,cts))
$(eval $(call stage,11_shift_hold,$(BUILD_DIR)/11_cts.odb,shift_hold))
$(eval $(call stage,12_global_route,$(BUILD_DIR)/11_shift_hold.odb,global_route))
$(eval $(call stage,13_detail_route,$(BUILD_DIR)/12_global_route.odb,detail_route))
$(eval $(call stage,13_eco,$(BUILD_DIR)/13_detail_route.odb,eco))
$(eval $(call stage,13_eco_2,$(BUILD_DIR)/13_eco.odb,eco_2))

# The third round runs in two sessions, the first under the functional
# constraints and the second under the shift constraints alone, and a third
# session reads the result in func mode and writes its figures
$(BUILD_DIR)/13_eco_3.odb: $(BUILD_DIR)/13_eco_2.odb \
                            $(call content,flow/eco_3.tcl flow/load.tcl flow/config.mk $(wildcard constraints/*.sdc))
	mkdir -p $(BUILD_DIR)/logs
	ECO_STEP=size $(OPENROAD) flow/eco_3.tcl > $(BUILD_DIR)/logs/13_eco_3_size.log 2>&1 \
	  || (tail -5 $(BUILD_DIR)/logs/13_eco_3_size.log; exit 1)
	ECO_STEP=hold $(OPENROAD) flow/eco_3.tcl > $(BUILD_DIR)/logs/13_eco_3.log 2>&1 \
	  || (tail -5 $(BUILD_DIR)/logs/13_eco_3.log; exit 1)
	ECO_STEP=report $(OPENROAD) flow/eco_3.tcl > $(BUILD_DIR)/logs/13_eco_3_report.log 2>&1 \
	  || (tail -5 $(BUILD_DIR)/logs/13_eco_3_report.log; exit 1)
	test -f $@

$(eval $(call stage,14_final,$(BUILD_DIR)/13_eco_3.odb,final))

# The first two ECO rounds run eco.tcl and its clock procedures
$(BUILD_DIR)/13_eco.odb $(BUILD_DIR)/13_eco_2.odb: $(call content,flow/eco.tcl flow/clock_balance.tcl)

floorplan:     $(BUILD_DIR)/2_floorplan.odb
pads:          $(BUILD_DIR)/3_pads.odb
macros:        $(BUILD_DIR)/4_macros.odb
scan:          $(BUILD_DIR)/5_scan.odb
pdn:           $(BUILD_DIR)/6_pdn.odb
global_place:  $(BUILD_DIR)/7_global_place.odb
repair_timing: $(BUILD_DIR)/8_repair_timing.odb
detail_place:  $(BUILD_DIR)/9_detail_place.odb
place:         detail_place picture
scan_chains:   $(BUILD_DIR)/10_scan_chains.odb
cts:           $(BUILD_DIR)/11_cts.odb
shift_hold:    $(BUILD_DIR)/11_shift_hold.odb
global_route:  $(BUILD_DIR)/12_global_route.odb
detail_route:  $(BUILD_DIR)/13_detail_route.odb
eco:           $(BUILD_DIR)/13_eco.odb
eco_2:         $(BUILD_DIR)/13_eco_2.odb
eco_3:         $(BUILD_DIR)/13_eco_3.odb
final:         $(BUILD_DIR)/14_final.odb
route:         final

# ----------------------------------------------------------------------------
# GDS, seal ring and fill
# ----------------------------------------------------------------------------

KLAYOUT_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
FINAL_GDS = $(BUILD_DIR)/$(DESIGN_NAME).gds

gds: $(FINAL_GDS)

$(BUILD_DIR)/14_final.gds: $(BUILD_DIR)/14_final.odb $(call content,flow/gds.py)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz -r flow/gds.py > $(BUILD_DIR)/logs/14_gds.log 2>&1 || (tail -5 $(BUILD_DIR)/logs/14_gds.log; exit 1)
	test -f $@

# The kit's seal ring and TopMetal fill, then an own fill of Metal1 to Metal5,
# Activ and GatPoly. The kit's script hands its width to the ring's Y axis,
# so the die's height goes in as width. Its Metal fill leaves the routed core
# under 25%, and its Activ fill does not end on a die this size.
$(FINAL_GDS): $(BUILD_DIR)/14_final.gds $(call content,flow/fill.py)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_KIT)/tech/scripts/sealring.py \
	  -rd width=$$(awk '/^DIEAREA/ {print $$8 / 1000}' $(BUILD_DIR)/14_final.def) \
	  -rd height=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(BUILD_DIR)/14_final.def) \
	  -rd input=$< -rd output=$(BUILD_DIR)/15_sealring.gds > $(BUILD_DIR)/logs/15_sealring.log 2>&1
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KLAYOUT_KIT) klayout -n sg13g2 -zz \
	  -r $(KLAYOUT_KIT)/tech/scripts/filler.py -rd no_activ -rd no_metal \
	  -rd output_file=$(BUILD_DIR)/16_metal_fill.gds $(BUILD_DIR)/15_sealring.gds > $(BUILD_DIR)/logs/16_metal_fill.log 2>&1
	python3 flow/fill.py $(BUILD_DIR)/16_metal_fill.gds $@ --threads $(NUM_CORES) \
	  > $(BUILD_DIR)/logs/17_fill.log 2>&1 || (tail -5 $(BUILD_DIR)/logs/17_fill.log; exit 1)
	test -f $@

# TM2.bR, which the kit's deck runs only among its recommended rules
tm2-spacing: $(FINAL_GDS)
	klayout -b -r flow/tm2_spacing.drc -rd input=$< -rd report=$(BUILD_DIR)/reports/tm2_spacing.lyrdb \
	  > $(BUILD_DIR)/logs/tm2_spacing.log 2>&1
	! grep -q "<item>" $(BUILD_DIR)/reports/tm2_spacing.lyrdb

# The same rule on lines that break it once (tests/cases/tm2_spacing)
tm2-spacing-fault:
	mkdir -p $(BUILD_DIR)/tm2_case
	klayout -zz -r tests/cases/tm2_spacing/make_case.py -rd output=$(BUILD_DIR)/tm2_case/case.gds
	klayout -b -r flow/tm2_spacing.drc -rd input=$(BUILD_DIR)/tm2_case/case.gds \
	  -rd report=$(BUILD_DIR)/tm2_case/report.lyrdb > $(BUILD_DIR)/tm2_case/check.log 2>&1
	test $$(grep -c "<item>" $(BUILD_DIR)/tm2_case/report.lyrdb) -eq 1

routed_picture: $(BUILD_DIR)/layout_routed.png

$(BUILD_DIR)/layout_routed.png: $(FINAL_GDS) flow/routed_picture.py
	klayout -zz -r flow/routed_picture.py -rd input=$< -rd output=$@ > $(BUILD_DIR)/logs/routed_picture.log 2>&1
	test -f $@

.PHONY: unit_picture

unit_picture: $(BUILD_DIR)/layout_units.png

# Routed cells coloured by unit, with the memories and the pad ring
$(BUILD_DIR)/layout_units.png: $(BUILD_DIR)/14_final.odb flow/unit_picture.tcl flow/unit_picture.py flow/load.tcl
	mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) flow/unit_picture.tcl > $(BUILD_DIR)/logs/unit_picture.log 2>&1 || (tail -5 $(BUILD_DIR)/logs/unit_picture.log; exit 1)
	klayout -zz -r flow/unit_picture.py >> $(BUILD_DIR)/logs/unit_picture.log 2>&1 || (tail -5 $(BUILD_DIR)/logs/unit_picture.log; exit 1)
	test -f $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS = $(BUILD_DIR)/views

views: $(FINAL_GDS) $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v \
       $(foreach corner,slow typ fast,$(VIEWS)/$(DESIGN_NAME)_$(corner).lib $(VIEWS)/$(DESIGN_NAME)_$(corner).spef) \
       $(foreach mode,func shift,$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc)
	cp $(FINAL_GDS) $(VIEWS)/

$(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).v &: $(BUILD_DIR)/14_final.odb flow/views.tcl
	mkdir -p $(VIEWS) $(BUILD_DIR)/logs
	VIEW=abstract $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/logs/views_abstract.log 2>&1 \
	  || (tail -5 $(BUILD_DIR)/logs/views_abstract.log; exit 1)

# Each corner in a session of its own, or the fast view takes the slow
# corner's clock-to-output
$(VIEWS)/$(DESIGN_NAME)_%.lib $(VIEWS)/$(DESIGN_NAME)_%.spef: $(BUILD_DIR)/14_final.odb flow/views.tcl \
                                                           constraints/common.sdc constraints/func.sdc
	mkdir -p $(VIEWS) $(BUILD_DIR)/logs
	VIEW=timing VIEW_CORNER=$* $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/logs/views_$*.log 2>&1 \
	  || (tail -5 $(BUILD_DIR)/logs/views_$*.log; exit 1)

$(VIEWS)/$(DESIGN_NAME)_%.sdc: $(BUILD_DIR)/14_final.odb flow/views.tcl constraints/common.sdc constraints/%.sdc
	mkdir -p $(VIEWS) $(BUILD_DIR)/logs
	VIEW=constraints VIEW_MODE=$* $(OPENROAD) flow/views.tcl > $(BUILD_DIR)/logs/views_$*_sdc.log 2>&1 \
	  || (tail -5 $(BUILD_DIR)/logs/views_$*_sdc.log; exit 1)

.PHONY: views-check views-check-fault pad-check pad-check-fault

# Each mode read back from the views alone, in the views folder, at slow
# (setup) and fast (hold) against the reports of the last make signoff-full
views-check: $(VIEWS)/$(DESIGN_NAME).v $(foreach corner,slow fast,$(VIEWS)/$(DESIGN_NAME)_$(corner).spef) \
             $(foreach mode,func shift,$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc) flow/views_check.tcl
	mkdir -p $(BUILD_DIR)/logs
	status=0; \
	for run in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${run%:*}; corner=$${run#*:}; log=$(BUILD_DIR)/logs/views_check_$${mode}_$$corner.log; \
	  (cd $(VIEWS) && CHECK_MODE=$$mode CHECK_CORNER=$$corner $(OPENROAD) $(CURDIR)/flow/views_check.tcl) > $$log 2>&1 \
	    || { grep -q '^VIEWS FAIL' $$log || echo "VIEWS FAIL $$mode $$corner: stopped without a verdict ($$log)"; status=1; }; \
	  grep -E '^(views_check:|group|VIEWS) ' $$log; \
	done; \
	if [ $$status -eq 0 ]; then echo "VIEWS PASS"; else echo "VIEWS FAIL"; exit 1; fi

# The functional SDC without its scan_en case analysis must fail at slow
views-check-fault: $(VIEWS)/$(DESIGN_NAME)_func.sdc flow/views_check.tcl
	rm -rf $(BUILD_DIR)/views_fault && mkdir -p $(BUILD_DIR)/views_fault $(BUILD_DIR)/logs
	for file in $(VIEWS)/*; do ln -s $$file $(BUILD_DIR)/views_fault/; done
	rm $(BUILD_DIR)/views_fault/$(DESIGN_NAME)_func.sdc
	grep -v 'set_case_analysis 0 \[get_ports {scan_en}\]' $(VIEWS)/$(DESIGN_NAME)_func.sdc \
	  > $(BUILD_DIR)/views_fault/$(DESIGN_NAME)_func.sdc
	! cmp -s $(VIEWS)/$(DESIGN_NAME)_func.sdc $(BUILD_DIR)/views_fault/$(DESIGN_NAME)_func.sdc
	(cd $(BUILD_DIR)/views_fault && VIEWS_DIR=$(BUILD_DIR)/views_fault CHECK_MODE=func CHECK_CORNER=slow \
	  $(OPENROAD) $(CURDIR)/flow/views_check.tcl) > $(BUILD_DIR)/logs/views_check_fault.log 2>&1; \
	  status=$$?; grep '^VIEWS FAIL' $(BUILD_DIR)/logs/views_check_fault.log; test $$status -ne 0

PYTHON_EXE ?= python3

# Pads of the released GDS, with the nets of its pin labels, against the
# pad list
pad-check: flow/pad_check.py
	mkdir -p $(BUILD_DIR)/reports
	$(PYTHON_EXE) flow/pad_check.py $(FINAL_GDS) doc/pads.rst --top $(DESIGN_NAME) \
	  | tee $(BUILD_DIR)/reports/pad_check.txt

# The pad list with irq and err swapped must fail
pad-check-fault: flow/pad_check.py tests/faults/pads_irq_err_swapped.patch
	rm -rf $(BUILD_DIR)/pad_fault && mkdir -p $(BUILD_DIR)/pad_fault/doc
	cp doc/pads.rst $(BUILD_DIR)/pad_fault/doc/
	patch -s -d $(BUILD_DIR)/pad_fault -p1 < tests/faults/pads_irq_err_swapped.patch
	status=0; $(PYTHON_EXE) flow/pad_check.py $(FINAL_GDS) $(BUILD_DIR)/pad_fault/doc/pads.rst \
	  --top $(DESIGN_NAME) > $(BUILD_DIR)/pad_fault/result.txt || status=$$?; \
	  tail -1 $(BUILD_DIR)/pad_fault/result.txt; test $$status -eq 1 && grep -q '^PADS FAIL' $(BUILD_DIR)/pad_fault/result.txt

# ----------------------------------------------------------------------------
# Pad list and board timing sheet
# ----------------------------------------------------------------------------

pad-list: $(BUILD_DIR)/3_pads.odb flow/pad_list.tcl
	mkdir -p $(BUILD_DIR)/logs
	$(OPENROAD) flow/pad_list.tcl > $(BUILD_DIR)/logs/pad_list.log 2>&1 || (tail -5 $(BUILD_DIR)/logs/pad_list.log; exit 1)
	tail -1 $(BUILD_DIR)/logs/pad_list.log

# The SPEFs are those of the last make signoff-full
board-timing: $(BUILD_DIR)/14_final.odb flow/board_timing.tcl constraints/func.sdc
	mkdir -p $(BUILD_DIR)/logs $(BUILD_DIR)/reports
	for corner in slow fast; do \
	  BOARD_CORNER=$$corner $(OPENROAD) flow/board_timing.tcl > $(BUILD_DIR)/logs/board_timing_$$corner.log 2>&1 || \
	    { tail -5 $(BUILD_DIR)/logs/board_timing_$$corner.log; exit 1; }; \
	done
	grep -h '^board_' $(BUILD_DIR)/logs/board_timing_slow.log $(BUILD_DIR)/logs/board_timing_fast.log \
	  | tee $(BUILD_DIR)/reports/board_timing.txt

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

# Scan shift flush of the final netlist
scan-shift: $(BUILD_DIR)/14_final.odb
	SCAN_BUILD=$(BUILD_DIR)/scan tests/scan/run_scan_shift.sh $(BUILD_DIR)/14_final.v $(BUILD_DIR)/reports/10_scan_chains.txt

# The same flush with chain 2 fed from chain 3's input, which must fail
# there with the check's own status, not one for a missing input
scan-shift-fault: $(BUILD_DIR)/14_final.odb
	mkdir -p $(BUILD_DIR)/scan_fault
	python3 tests/faults/scan_cross_input.py $(BUILD_DIR)/14_final.v $(BUILD_DIR)/reports/10_scan_chains.txt \
	  $(BUILD_DIR)/scan_fault/14_final.v
	! cmp -s $(BUILD_DIR)/14_final.v $(BUILD_DIR)/scan_fault/14_final.v
	status=0; SCAN_BUILD=$(BUILD_DIR)/scan_fault tests/scan/run_scan_shift.sh $(BUILD_DIR)/scan_fault/14_final.v \
	  $(BUILD_DIR)/reports/10_scan_chains.txt > $(BUILD_DIR)/scan_fault/result.txt || status=$$?; \
	  cat $(BUILD_DIR)/scan_fault/result.txt; test $$status -eq 1
	grep -Eq '^2 .* FAIL$$' $(BUILD_DIR)/scan_fault/result.txt

# DC current density of the supply grid and pads, from the last make signoff-full
em-check: $(BUILD_DIR)/14_final.def flow/em_check.py
	mkdir -p $(BUILD_DIR)/reports
	python3 flow/em_check.py $(BUILD_DIR)/signoff_full/ir --def $(BUILD_DIR)/14_final.def \
	  | tee $(BUILD_DIR)/reports/em_check.txt

# Every current times 100 must fail with the status of an excess, on a layer
# clean today and on both supply pads
em-check-fault: $(BUILD_DIR)/14_final.def flow/em_check.py
	mkdir -p $(BUILD_DIR)/em_fault/ir
	for net in VDD VSS; do \
	  sed -f tests/faults/em_current_x100.sed $(BUILD_DIR)/signoff_full/ir/$$net.current.csv > $(BUILD_DIR)/em_fault/ir/$$net.current.csv; \
	  cp $(BUILD_DIR)/signoff_full/ir/$$net.voltage.csv $(BUILD_DIR)/em_fault/ir/; \
	done
	! cmp -s $(BUILD_DIR)/signoff_full/ir/VDD.current.csv $(BUILD_DIR)/em_fault/ir/VDD.current.csv
	status=0; python3 flow/em_check.py $(BUILD_DIR)/em_fault/ir --def $(BUILD_DIR)/14_final.def \
	  > $(BUILD_DIR)/em_fault/result.txt || status=$$?; tail -1 $(BUILD_DIR)/em_fault/result.txt; test $$status -eq 1
	grep -Eq '^em net=VDD layer=TopMetal2 kind=metal .* over=[1-9]' $(BUILD_DIR)/em_fault/result.txt
	grep -Eq '^pad  net=VDD cell=.* over=[1-9]' $(BUILD_DIR)/em_fault/result.txt
	grep -Eq '^pad  net=VSS cell=.* over=[1-9]' $(BUILD_DIR)/em_fault/result.txt

# Insertion, skew, memory lead and hold-buffer share of a stage, at both
# corners, against the specification's clock tree targets
CLOCK_STAGE ?= 14_final

clock-report: $(BUILD_DIR)/$(CLOCK_STAGE).odb flow/clock_report.tcl
	CLOCK_STAGE=$(CLOCK_STAGE) $(OPENROAD) flow/clock_report.tcl > $(BUILD_DIR)/logs/$(CLOCK_STAGE).clock.log 2>&1; \
	  status=$$?; cat $(BUILD_DIR)/reports/$(CLOCK_STAGE).clock.txt; grep "clock_report:" $(BUILD_DIR)/logs/$(CLOCK_STAGE).clock.log; exit $$status

SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run signoff/kinneret_chip.toml --only $(SIGNOFF_CHECKS) -j $(NUM_CORES) --out build/signoff/function

signoff-early: $(BUILD_DIR)/9_detail_place.odb
	signoff run signoff/kinneret_chip.toml --early $(BUILD_DIR)/9_detail_place.odb -j $(NUM_CORES)

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
signoff-full: $(FINAL_GDS)
	signoff run signoff/kinneret_chip.toml -j $(NUM_CORES) -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff_full $(SIGNOFF_ARGS)

# Every level from a clean checkout to GDS, the sign-off command and the
# project's own checks. board-timing, em-check and views-check read the
# sign-off step's parasitics, drop and reports, and views-check-fault writes
# beside views-check, so under make -j each .WAIT lets the steps to its left
# end first
signoff: signoff-full xcheck check-floorplan tm2-spacing tm2-spacing-fault clock-report \
         scan-shift scan-shift-fault views pad-check pad-check-fault \
         .WAIT board-timing em-check em-check-fault views-check .WAIT views-check-fault

# The release bars of the sign-off command, on the same build
signoff-release: $(FINAL_GDS)
	signoff run signoff/kinneret_chip.toml --release -j $(NUM_CORES) -D build=$(BUILD_DIR) --out $(BUILD_DIR)/signoff_release

# The release run: the layout at the thread counts of the release run R36,
# since a layout result repeats exactly only at the same thread count, then
# make signoff and the release bars side by side, each at SIGNOFF_CORES
SIGNOFF_CORES ?= 6
release:
	$(MAKE) global_route NUM_CORES=6
	$(MAKE) eco NUM_CORES=10
	$(MAKE) gds NUM_CORES=14
	$(MAKE) -k -j4 signoff signoff-release NUM_CORES=$(SIGNOFF_CORES)

# The test command of the README, run by .ci/run
ci: model-test xcheck signoff-function place check-floorplan signoff-early

clean:
	rm -rf $(BUILD_DIR)
