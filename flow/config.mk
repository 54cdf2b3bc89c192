# Tokay-RPO layout settings, by stage of the flow

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = tokay_rpo
export DESIGN_NICKNAME = tokay_rpo

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
export LAYOUT_SCRIPTS = $(PROJECT_DIR)/flow

# Macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# Synthesis
export SYNTH_NETLIST_FILES ?= $(WORK_HOME)/synth/$(DESIGN_NAME).v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)

# Floorplan
export PRE_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(LAYOUT_SCRIPTS)/floorplan.tcl
export MAKE_TRACKS = $(LAYOUT_SCRIPTS)/tracks.tcl
export FASTROUTE_TCL = $(LAYOUT_SCRIPTS)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export CORE_UTILIZATION_TARGET = 56
export CORE_MARGIN = 25
# Core size of the outline frozen with the RTL at 56%
export CORE_SIZE = 1805.28 1806.84
# The floorplan sets the macros' keep-outs itself.
export MACRO_PLACE_HALO = 0 0
export PRE_PDN_TCL = $(LAYOUT_SCRIPTS)/scan.tcl
export PDN_TCL = $(LAYOUT_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LAYOUT_SCRIPTS)/scan.tcl
# Pins at release 1.2's places, from its committed abstract, so that the footprint is kept
export PIN_LEF = $(PROJECT_DIR)/views/tokay_rpo.lef
export PRE_IO_PLACEMENT_TCL = $(LAYOUT_SCRIPTS)/pins.tcl
export SCAN_CHAINS_CORE = 6
export SCAN_CHAIN_LIMIT = 903

# Clock tree
# Leaves of eight for the kit's fanout limit; skew held to 0.45 ns, leaving 0.15 ns of
# the specification's 0.6 ns for routing. A buffer distance only deepened the tree here.
# The trunks get their own rule after the tree (cts.tcl), none from the tree builder.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -max_skew 0.45 \
  -apply_ndr none
# The window's clock gates are copied first, one for every four flops or fewer.
export PRE_CTS_TCL = $(LAYOUT_SCRIPTS)/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LAYOUT_SCRIPTS)/cts.tcl
# Hold into the SRAMs needs a margin of its own at the fast corner.
export HOLD_SLACK_MARGIN = 0.1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LAYOUT_SCRIPTS)/route_ports.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
