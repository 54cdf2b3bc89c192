include = "signoff/tokay_rpo.limits.toml"
design = "design.json"

# Nine SRAMs and about 37,000 cells after scan
patience = 4

[files]
synth = "build/flow/synth/tokay_rpo.v"
def = "build/flow/results/ihp-sg13g2/tokay_rpo/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/tokay_rpo/base/6_final.gds"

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

# A timing model arc 50 ps off, which the model check must find
[[fault]]
name = "late_setup_arc"
build = "tclsh tests/faults/late_setup_arc.tcl build/views/tokay_rpo_slow.lib"
command = "make model-check"
says = "slow: link_tx_ready setup clk_link differs by"
needs = ["build/views/tokay_rpo.v", "build/views/tokay_rpo_slow.spef", "build/views/tokay_rpo_typ.spef", "build/views/tokay_rpo_fast.spef", "build/views/tokay_rpo_slow.lib", "build/views/tokay_rpo_typ.lib", "build/views/tokay_rpo_fast.lib"]

# Faults
[[fault]]
patch = "tests/faults/occ_third_pulse.patch"
command = "make occ"
says = "OCC FAIL"

[[fault]]
patch = "tests/faults/occ_raw_scan_en_mux.patch"
command = "make occ"
says = "OCC FAIL"

[[fault]]
patch = "tests/faults/occ_raw_scan_en_state.patch"
command = "make occ"
says = "OCC FAIL"

[[fault]]
patch = "tests/faults/xprop_request_unknown.patch"
command = "make xprop"
says = "XPROP FAIL"

# Layout, rebuilt from the stage that the patch touches
[[fault]]
patch = "tests/faults/scan_skipped_flop.patch"
build = "make gds NUM_CORES=4"
command = "make scan-shift NUM_CORES=4"
says = "SCAN mismatch chain 2"
needs = ["build/flow/results/ihp-sg13g2/tokay_rpo/base/2_floorplan.odb", "build/flow/results/ihp-sg13g2/tokay_rpo/base/6_final.v"]

[[fault]]
patch = "tests/faults/descriptor_memory_turned.patch"
build = "make ci-flow NUM_CORES=4"
command = "make floorplan-check NUM_CORES=4"
says = "FAIL descriptor_memory"
needs = ["build/flow/results/ihp-sg13g2/tokay_rpo/base/1_synth.odb", "build/flow/results/ihp-sg13g2/tokay_rpo/base/3_3_place_gp.odb", "build/flow/ci/tokay_rpo_placed.def"]

# The signed-off SPEF belongs to the signed-off layout, so a rebuilt layout is measured
# with the parasitics that the flow extracts from it.
[[fault]]
patch = "tests/faults/fifo_read_clock_from_port.patch"
build = "make gds NUM_CORES=4"
command = "make clock-insertion NUM_CORES=4 CLOCK_SPEF=build/flow/results/ihp-sg13g2/tokay_rpo/base/6_final.spef"
says = "CLOCK INSERTION FAIL"
needs = ["build/flow/results/ihp-sg13g2/tokay_rpo/base/3_place.odb", "build/flow/results/ihp-sg13g2/tokay_rpo/base/6_final.def", "build/flow/results/ihp-sg13g2/tokay_rpo/base/6_final.spef"]

# Crossings need no routing, so the placed and stitched design stands in for the final DEF
[[fault]]
patch = "tests/faults/fifo_binary_pointer.patch"
build = "make ci-flow NUM_CORES=4 && cp build/flow/ci/tokay_rpo_placed.def build/flow/results/ihp-sg13g2/tokay_rpo/base/6_final.def"
fails = "crossings"
