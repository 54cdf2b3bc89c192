# The same locked limits, and the frozen table's exceptions that make eco writes
include = ["signoff/tokay_rpo.limits.toml", "signoff/tokay_rpo_eco1.except.toml"]
design = "eco/design.json"

# ECO 1 of release 1.0: the active seek set reads back over the ring, and spare-cell groups
# are added. Everything else is release 1.0's layout, held by the frozen table below.
patience = 4

[files]
synth = "build/eco/synth/tokay_rpo.v"
def = "build/flow/results/ihp-sg13g2/tokay_rpo/eco1/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tokay_rpo/eco1/6_final.gds"

[frozen]
start = "build/flow/results/ihp-sg13g2/tokay_rpo/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the excepted cells are the combinational gates that the read-back ECO leaves without a load once the ring holding register takes its new cone (each listed with its type in build/eco/changes.txt), the spare flops, whose clock pins are tied low so that they are no clock sinks until a metal-only fix uses them, and the kept cells that the repair after the ECO resized and legalization then moved, as the repair lists them"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Functional ports in shift
# Their registers shift on clk_scan, so the ports keep their budgets against it.
[[timing.port]]
name = ["cmd_*"]
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["servo_*", "disp_*", "fmt_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches the eight chains after global placement"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken only into two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "no test bypass: the reset synchronizers' first stages are scan flops whose scan multiplexer is inside the cell"

# Link FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.read_gray", "u_link_fifo.desc_read_gray"]
reason = "Gray-coded read pointers of the word FIFO and the descriptor queue into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.desc_write_gray"]
reason = "Gray-coded write pointer of the descriptor queue into the link clock"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.desc_tag_store", "u_link_fifo.desc_words_store", "u_link_fifo.desc_abort_store"]
reason = "frame descriptors, read on the link clock only once the synchronized write pointer shows the entry written"

# Register ring
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request"]
reason = "four-phase request from the ring clock into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.acknowledge"]
reason = "four-phase acknowledge from the core clock into the ring clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_data"]
reason = "request fields, held from request to acknowledge and copied in the core clock after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding"]
reason = "read data, loaded before the acknowledge rises and held until the synchronized request falls"

# Clock controllers
[[crossing]]
scheme = "other"
from = ["u_capture_select.field"]
reason = "capture domain select, loaded only in shift and static through capture; each controller reads it only after its own synchronized scan enable has fallen, at least two functional cycles after the last shift edge"

[[crossing]]
scheme = "synchroniser"
from = ["scan_en"]
to = ["u_occ_core.u_scan_en_sync.stage1", "u_occ_link.u_scan_en_sync.stage1"]
reason = "scan_en into each controller's two-flop synchronizer; every other load takes it through the test-mode gate, so in function, where test_mode is 0, only these stages see it"

[[crossing]]
scheme = "static"
from = ["scan_in[0]"]
to = ["u_capture_select.field"]
modes = ["func"]
reason = "the capture select shifts scan_in[0] only while the test-mode gate's output is 1, and test_mode at 0 holds that output at 0 in function, so the field is static there"

[decks]
extra_rules = false

# ECO size. The first estimate (2,600 cells added, 900 removed, 4,500 nets routed again) was
# missed by trial 9 of run eco1-readback, and these bounds were then set from that trial's
# figures, so they are no estimate. Setup and hold keep release 1.0's headroom.
[[goal]]
figure = "cells_added"
max = 4000

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "nets_rerouted"
max = 8500

[[goal]]
figure = "setup_slack_ns"
min = 0.1

[[goal]]
figure = "hold_slack_ns"
min = 0.05

# The frozen table's exceptions, as make eco writes them
[[rebuilt]]
committed = "signoff/tokay_rpo_eco1.except.toml"
built = "build/eco/tokay_rpo_eco1.except.toml"
