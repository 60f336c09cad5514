# ==============================================================
# config.mk  ORFS settings of the prach block
# ==============================================================

PRACH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
PRACH_FLOW := $(PRACH_ROOT)/flow

# --------------------------------------------------------------
# Design and platform
# --------------------------------------------------------------

export PLATFORM              = asap7
export PLATFORM_DIR          = $(PRACH_ROOT)/build/platform/asap7
export DESIGN_NAME           = prach_top
export DESIGN_NICKNAME       = prach

export VERILOG_FILES         = $(sort $(wildcard $(PRACH_ROOT)/rtl/*.sv))
export SDC_FILE              = $(PRACH_ROOT)/constraints/prach_flow.sdc
export PRACH_FLOW_SDC        = $(SDC_FILE)

export NUM_CORES             = 8

# --------------------------------------------------------------
# Libraries and corners
# --------------------------------------------------------------

# LVT gives the flip-flops, tie cells and clock buffers. SLVT is allowed
# for repair and is capped at 32% of the cells by the floorplan check.
export ASAP7_USE_VT          = LVT SLVT

export PRACH_MACROS          = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS       = $(foreach macro,$(PRACH_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS       = $(foreach macro,$(PRACH_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have only a typical view, used at both corners and
# derated by 10% in the constraints.
export CORNER                = WC
export CORNERS               = slow fast
export SLOW_LIB_FILES        = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES        = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The fake macros have no layout.
export GDS_ALLOW_EMPTY       = fake.*

# --------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------

export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0

# The flow reads ABC's delay target from the first clk_period line of
# the SDC, which here names the grade's variable, so it is set here at
# the 1.2 GHz grade.
export ABC_CLOCK_PERIOD_IN_PS = 833

# Every flip-flop becomes its scan twin before the floorplan, so the
# outline and all later timing see the scan flip-flops.
export POST_SYNTH_TCL        = $(PRACH_FLOW)/scan_swap.tcl

# --------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------

# The outline is derived from the synthesized cell area in the
# floorplan hook, which sets DIE_AREA and CORE_AREA.
export PRE_FLOORPLAN_TCL     = $(PRACH_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL   = $(PRACH_FLOW)/macro_place.tcl
export PRE_PDN_TCL           = $(PRACH_FLOW)/clock_gates.tcl
export PDN_TCL               = $(PRACH_FLOW)/pdn.tcl

export MACRO_PLACE_HALO      = 1 1
export MACRO_ROWS_HALO_X     = 1
export MACRO_ROWS_HALO_Y     = 1

# --------------------------------------------------------------
# Placement
# --------------------------------------------------------------

# Below the 60% that the floorplan check allows in every region, pin
# channels included, so that repair buffers still fit.
export PLACE_DENSITY         = 0.55
export PRE_IO_PLACEMENT_TCL  = $(PRACH_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PRACH_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PRACH_FLOW)/place_repair.tcl
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5

# --------------------------------------------------------------
# Routing
# --------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7

# --------------------------------------------------------------
# Later stages
# --------------------------------------------------------------

# Settings of the clock tree and routing stages live in files of their
# own, so that changing them reruns only those stages.
include $(PRACH_FLOW)/cts.mk
include $(PRACH_FLOW)/route.mk
