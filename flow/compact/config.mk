# Tokay-RPO compact derivative: release 1.2's function in a die of at most 2,760,000 um2.
# The block's settings hold, except for the outline, the floorplan and what they size.
# Sizes come from the specification, section Compact derivative.

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(dir $(DESIGN_CONFIG))../config.mk

export LAYOUT_SCRIPTS_COMPACT = $(PROJECT_DIR)/flow/compact

# Outline: two bank widths and the spine across, the height that the area goal leaves.
# Core 3,727 sites x 383 rows inside a 52-site, 7-row margin.
export DIE_AREA = 0 0 1838.88 1500.66
export CORE_AREA = 24.96 26.46 1813.92 1474.20
export PRE_FLOORPLAN_TCL =
export CORE_UTILIZATION_TARGET =

# Macros in a two-by-two block over the south, pins and keep-outs
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS_COMPACT)/floorplan.tcl

# Spare-cell groups once the rows under the macros are cut
export POST_TAPCELL_TCL = $(LAYOUT_SCRIPTS_COMPACT)/spares.tcl

# Grid with rails that end at their rows
export PDN_TCL = $(LAYOUT_SCRIPTS_COMPACT)/pdn.tcl

# Read mux flops in their fence, port buffers at their pins
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LAYOUT_SCRIPTS_COMPACT)/fence.tcl
# before the chains are stitched
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS_COMPACT)/global_place.tcl

# Pins at release 2.0's places, from its committed abstract, so that the footprint is kept
export PIN_LEF = $(PROJECT_DIR)/views/compact/tokay_rpo.lef

# The cells fill about 52% of the free area and the scheduler band about 57%.
export PLACE_DENSITY = 0.64

# RESET_SEEN's flop joins the core chains: 5,410 flops in six chains of 901 and 902, at most 904
export SCAN_CHAIN_LIMIT = 904
