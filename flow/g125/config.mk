# Tokay-RPO 125 MHz grade: release 2.0's function, outline and floorplan with clk_core at
# 8.0 ns. The derivative's settings hold, except where the specification's section
# "125 MHz grade" names a change.

include $(dir $(DESIGN_CONFIG))../compact/config.mk

# Clock tree: a root buffer on any clock port that the tree builder leaves over the fanout limit
export POST_CTS_TCL = $(PROJECT_DIR)/flow/g125/cts.tcl

# The ring node's register bus in a fence between the seek table and the control registers
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/g125/fence.tcl
export RING_BUS_X0 = 560
export RING_BUS_Y0 = 1060
export RING_BUS_X1 = 660
export RING_BUS_Y1 = 1160

# Repair margin: sign-off times the long wires of the ring node's read mux up to 0.27 ns
# slower than the flow's own extraction (release 3.1), so every repair works to 0.4 ns of
# setup slack.
export SETUP_SLACK_MARGIN = 0.4

# Core SRAM clocks: with release 2.0's pins the routed tree put the first SRAM clock pin
# 0.641 ns ahead of the latest core flop (trial 5), where the placement estimate that the
# tree script judges by had read under its 0.45 ns threshold. Each core SRAM that leads the
# latest core flop by more than 0.30 ns at that estimate gets its own clock buffer.
export CORE_SRAM_LEAD_NS = 0.30
