# Lane partition sign-off, both ratings

[files]
synth = "build/tcf_lane/synth.v"
def = "build/tcf_lane/final.def"
gds = "build/tcf_lane/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

# Port budgets of the lane, derived from the top's budgets and wires in Timing constraints, Lane port budgets.
[[timing.port]]
name = ["adc_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.8]

[[timing.port]]
name = ["adc_*"]
modes = ["shift"]
input_ns = [0.0, 18.6]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["func", "bist"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = ["test_mode", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

# Outside shift the scan outputs feed only deselected scan inputs of the next lane.
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 60.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain leaves the partition, open while the clock is low, so that the next partition's first flop has half a period of hold margin in shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "both resets are asserted asynchronously and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives the resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_crossing.u_write_fifo.write_gray", "u_ring_node.u_crossing.u_write_fifo.read_gray"]
reason = "Gray-coded pointers of the ring write FIFO, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_crossing.u_read_handshake.request_toggle", "u_ring_node.u_crossing.u_read_handshake.acknowledge_toggle"]
reason = "request and acknowledge toggles of the read-back handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_crossing.core_up", "u_ring_node.u_crossing.u_core_up_sync.q"]
reason = "the reset state of each side, by which the crossing is reset as one unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.bist_fail"]
reason = "sticky BIST fail flags for the ring status, which change once per BIST run"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.u_write_fifo.storage"]
reason = "FIFO entries, read in the core domain only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.u_read_handshake.held_address"]
reason = "read-back address, held while the request toggle crosses"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_crossing.u_read_handshake.held_response"]
reason = "read-back answer, held while the acknowledge toggle crosses"
