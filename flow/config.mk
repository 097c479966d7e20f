# Dasyure-FPN flow settings

export DESIGN_NAME     = dasyure_fpn
export DESIGN_NICKNAME = dasyure_fpn
export DESIGN_DIR     := $(patsubst %/,%,$(abspath $(dir $(lastword $(MAKEFILE_LIST)))))

# Platform
# The derived kit has no M8, M9, V7 or V8; scripts/derive_tech.tcl writes it.
export PLATFORM     = asap7
export PLATFORM_DIR ?= $(abspath $(DESIGN_DIR)/../build/platform/asap7_m7)
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Corners
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The layout steps read the functional constraints with scan_en left free
# (constraints/flow.sdc appended); the flow's makefile joins the two
# into the results folder and names the result here.
export SDC_FILE      ?= $(abspath $(DESIGN_DIR)/../constraints/func.sdc)
export FLOW_SDC_FILE ?= $(SDC_FILE)

# Floorplan
# Bounding box of the L, 1.6:1. flow/floorplan.tcl cuts the notch out of it.
export DIE_AREA  = 0 0 438.048 273.78
export CORE_AREA = 0 0 438.048 273.78
export FOOTPRINT_TCL       = $(DESIGN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
# The macro step otherwise decides from its own wire estimate whether to
# wrap every macro in a 10 um soft blockage, which closes the correction band
# and halves the free rows. The rows' halo above keeps cells off the pins.
export MACRO_PLACE_HALO    = 2 2
export PDN_TCL             = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL        = $(DESIGN_DIR)/pins.tcl

# Placement
# At 0.55 the blend lanes spread out of the middle column into the macro
# channels, with wires of up to 700 ps inside one lane stage.
export PLACE_DENSITY        = 0.65
export PRE_GLOBAL_PLACE_TCL  = $(DESIGN_DIR)/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(DESIGN_DIR)/place_repair.tcl

# Clock tree
# The tree step's own repair is skipped: flow/cts_repair.tcl reads the
# constraints again with the tree built and repairs setup and hold there.
export PRE_CTS_TCL            = $(DESIGN_DIR)/cts_prepare.tcl
export POST_CTS_TCL           = $(DESIGN_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Hold margin in ps, at both corners, for every repair from the tree on.
# The router's extraction reads hold up to 5 ps better than sign-off at
# flop inputs (99th percentile, run route-2); SRAM inputs take more
# uncertainty in the layout constraints. The routed repair reads the same
# margin under its own name, since the flow clears the other stages'
# variables.
export HOLD_SLACK_MARGIN      = 5
export ROUTE_HOLD_MARGIN      = $(HOLD_SLACK_MARGIN)

# Routing
# The repair after global routing keeps buffers, so that port buffers stay;
# flow/grt_ports.tcl puts back any that is missing and keeps them all.
export SKIP_BUFFER_REMOVAL   = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_ports.tcl
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
