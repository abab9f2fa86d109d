# ============================================================================
# config.mk  ORFS synthesis settings for kinneret_chip
# ============================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
REPO_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME     = kinneret_chip
export DESIGN_NICKNAME = kinneret_chip
export PLATFORM        = ihp-sg13g2

# CORE_RTL can point at another copy of the core while it is being written
export CORE_RTL     ?= $(filter-out $(REPO_DIR)/rtl/kinneret_chip.sv,$(wildcard $(REPO_DIR)/rtl/*.sv))
export VERILOG_FILES = $(CORE_RTL) $(REPO_DIR)/rtl/kinneret_chip.sv
export SDC_FILE      = $(REPO_DIR)/constraints/func.sdc

export SYNTH_HDL_FRONTEND    = slang
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/keep_pads.tcl

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

export KIT_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SRAM_1P  = RM_IHPSG13_1P_512x32_c2_bm_bist
export SRAM_2P  = RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(KIT_DIR)/sg13g2_io/lef/sg13g2_io.lef \
                         $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
                         $(KIT_DIR)/sg13g2_sram/lef/$(SRAM_1P).lef \
                         $(KIT_DIR)/sg13g2_sram/lef/$(SRAM_2P).lef

export ADDITIONAL_SLOW_LIBS = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                              $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
                              $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                              $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_1P)_fast_1p32V_m55C.lib \
                              $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_1P)_typ_1p20V_25C.lib \
                              $(KIT_DIR)/sg13g2_sram/lib/$(SRAM_2P)_typ_1p20V_25C.lib

export ADDITIONAL_GDS = $(KIT_DIR)/sg13g2_io/gds/sg13g2_io.gds \
                        $(FLOW_HOME)/platforms/ihp-sg13g2/gds/bondpad_70x70.gds \
                        $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_1P).gds \
                        $(KIT_DIR)/sg13g2_sram/gds/$(SRAM_2P).gds

# Map at the slow corner, where the core clock is judged
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The area script maps for delay on this kit and gave the faster netlist
export ABC_AREA           = 1
export SYNTH_HIERARCHICAL = 0

# Yosys's own technology-independent ABC pass turned the adders into ripple
# chains (36 levels from carrier_nco.rate to base), so only the final,
# timing-driven ABC run maps the logic
export SYNTH_ARGS         = -noabc

# Pads are kept out of mapping, or ABC uses input pads as buffers
export DONT_USE_CELLS += sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA \
                         sg13g2_IOPadOut30mA sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA \
                         sg13g2_IOPadTriOut30mA sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA \
                         sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog sg13g2_IOPadVdd \
                         sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss

# ----------------------------------------------------------------------------
# Floorplan and placement (read by the own stages)
# ----------------------------------------------------------------------------

# ABC's buffers are taken out at the floorplan and the resizer buffers again
export REMOVE_ABC_BUFFERS = 1

# Pads drive the ports, so no buffer goes between a pad and its port
export DONT_BUFFER_PORTS  = 1

export CORE_UTILIZATION  ?= 53

# Core side fixed at RTL freeze, 475 rows (spec 12.1)
export CORE_SIDE         ?= 1795.50
export PLACE_DENSITY      = 0.62

# Registers of the correlator, adder trees and accumulators, for the guide
export CORRELATOR_CELLS  ?= u_core.u_correlator.* u_core.u_accumulator.*
# Routing and repair results depend on the thread count: runs R3 to R7 and
# the release run used 6, and make signoff repeats them at 6
export NUM_CORES         ?= 6

# ----------------------------------------------------------------------------
# Routing (read by the own stages)
# ----------------------------------------------------------------------------

# Metal1 carries the cell pins and rails, and signals route on Metal2 to
# TopMetal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
