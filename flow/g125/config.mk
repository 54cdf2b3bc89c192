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

# Repair margin: sign-off timed the long wires of the ring node's read mux about 0.25 ns
# slower than the flow's own extraction, so every repair works to 0.3 ns of setup slack.
export SETUP_SLACK_MARGIN = 0.3
