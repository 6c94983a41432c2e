include = ["signoff/dcoh_1250.limits.toml", "signoff/dcoh.bumps.toml"]
# Release 1.1's sources with ECO 3's patch after ECO 1's and clk_cxl at 0.8 ns, which make eco3-1250-source prepares.
design = "$build/eco3_1250/src/design.json"

# The build folder, which make passes as -D build=FOLDER. make eco3-1250-gds builds the grade in its folder eco3_1250.
[vars]
build = "build"

[files]
synth = "$build/eco3_1250/synth/dcoh.v"
def = "$build/eco3_1250/eco/final.def"
gds = "$build/eco3_1250/gds/dcoh.gds"

# NEW LAYOUT
# ECO 3 is laid out anew by the grade's stages, so every cell, wire and tree may differ from release 1.2's grade. Its
# ports, pin shapes, pin order along each edge and outline are held to that grade's final layout.
[frozen]
start = "$build/g1250/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of the repaired RTL in the grade's slot: cells, placement, trees and every routing layer are new"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_1250/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_1250/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/grade_1250/capture.sdc"]

# TEST MODES
# The specification's budgets cover the functional and capture modes. In shift every scanned register runs on
# clk_scan, so the ports keep their functional budgets against it, and the PLL clocks still reach the controllers'
# own registers. The chains' ports are timed against their domain's clock outside shift.
[[timing.clock]]
name = "clk_cxl"
modes = ["shift"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "d2h_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "h2d_*"
modes = ["shift"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# MEMORIES
# The kit gives one typical view and a model with the wrong ports.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers after the floorplan and the chains are stitched after global placement"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["h2d_req_opcode"]
reason = "every snoop is answered with RspIHitI whatever its opcode, since the agent holds no cached line"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.q_wr_ptr_gray", "u_reader.q_free_ptr_gray", "u_go.cpl_wr_ptr_gray"]
reason = "queue and completion pointers in Gray code, one bit changing per source cycle, two flops on the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_axi.fab_ready", "u_reader.link_up"]
reason = "levels of the link handshake, each a single bit into a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.stream_en"]
reason = "stream enables, each bit standing alone with its own synchroniser on clk_fab"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.snap_req", "u_counters.snap_ack"]
reason = "snapshot request and acknowledge toggles, a single bit each way"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snap_data"]
to = ["u_ring.snapshot"]
reason = "counter words held from the acknowledge toggle until the next request; the ring copies them only behind the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_go.cpl_entries"]
to = ["u_axi.cpl_slverr", "u_axi.cpl_stream"]
reason = "completion entries written before the write pointer moves; the fabric side reads only entries behind the synchronised pointer"

[[crossing]]
scheme = "reset"
from = ["rst_cxl_n"]
to = ["u_cxl_rst_ring_sync.*"]
reason = "the link reset pin into the ring node's own two-flop synchroniser on clk_ring, which holds STATUS bit 0 at 0 through a link reset"

[[crossing]]
scheme = "reset"
from = ["rst_cxl_n", "rst_fab_n", "rst_ring_n"]
reason = "asynchronous resets, asserted at once and released through two-flop synchronisers of each domain that watches them"

# LAYOUT CHECKS
# The grade keeps release 1.0's grid and bumps, so the committed feed points stand; they are found again on the
# grade's final layout.
[[rebuilt]]
committed = "signoff/dcoh.bumps.toml"
built = "$build/eco3_1250/signoff/bumps.toml"
