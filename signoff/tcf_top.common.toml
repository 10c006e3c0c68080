# Top level sign-off, both ratings

[files]
synth = "build/tcf_top/synth.v"
def = "build/tcf_top/final.def"
gds = "build/tcf_top/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where each scan chain leaves the partition, open while the clock is low, so that the next partition's first flop has half a period of hold margin in shift"

[[inserted]]
hold = { scan_en = 0, "tcf_lane/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_lane*"]
reason = "each lane releases its resets through synchronizers of its own, which the lane's sign-off checks"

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
from = ["u_ring_ends.u_crossing.u_write_fifo.write_gray", "u_ring_ends.u_crossing.u_write_fifo.read_gray"]
reason = "Gray-coded pointers of the ring write FIFO, each bit into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ends.u_crossing.u_read_handshake.request_toggle", "u_ring_ends.u_crossing.u_read_handshake.acknowledge_toggle"]
reason = "request and acknowledge toggles of the read-back handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_ends.u_crossing.core_up", "u_ring_ends.u_crossing.u_core_up_sync.q"]
reason = "the reset state of each side, by which the crossing is reset as one unit"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done", "u_mbist.bist_fail", "u_readout_fifo.g_macro[*].u_bist_strip.fail"]
reason = "BIST done and the sticky fail flags for the ring status, which change once per BIST run"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ends.u_crossing.u_write_fifo.storage"]
reason = "FIFO entries, read in the core domain only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ends.u_crossing.u_read_handshake.held_address"]
reason = "read-back address, held while the request toggle crosses"

[[crossing]]
scheme = "qualified"
from = ["u_ring_ends.u_crossing.u_read_handshake.held_response"]
reason = "read-back answer, held while the acknowledge toggle crosses"

# The supply enters from the chip's TopMetal2 rails, three taps a net on the north edge and three on
# the south, at a sixth, a half and five sixths of the width. Each edge has two 17.5 um TopMetal2
# straps of each net beside the rails (flow/tcf_top/power.tcl); the taps land on the pair
# nearer the die's edge, and the heights are those straps' centre lines.
[power]
mode = "func"
sources.VDD = [["TopMetal2", 679.0, 38.31], ["TopMetal2", 2037.0, 38.31], ["TopMetal2", 3395.0, 38.31],
               ["TopMetal2", 679.0, 1916.37], ["TopMetal2", 2037.0, 1916.37], ["TopMetal2", 3395.0, 1916.37]]
sources.VSS = [["TopMetal2", 679.0, 60.81], ["TopMetal2", 2037.0, 60.81], ["TopMetal2", 3395.0, 60.81],
               ["TopMetal2", 679.0, 1938.87], ["TopMetal2", 2037.0, 1938.87], ["TopMetal2", 3395.0, 1938.87]]

# Outline of release 1.1: 4,074 x 2,037 um (doc/floorplan.rst, Top outline).
[[goal]]
figure = "die_area_um2"
max = 8300000
