# Macros, scan, ports and crossings of tsu, shared by every configuration.
# The modes stand in each configuration, which sets its own clk period.

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the clock tree, in the order of its leaves"

# Ports that the specification's limits leave out: scan in functional mode,
# every port in shift mode, and the drivers and loads of clocks, resets and
# test controls
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Crossings between clk and pclk, and the asynchronous reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both reset pins are asynchronous and enter through their reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.commit_req", "u_apb_regs.status_req", "u_region_sets.commit_ack", "u_region_sets.status_ack"]
reason = "request and acknowledge levels of the commit handshake (four-phase) and of the status handshake (two-phase toggle), each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_set"]
to = ["u_region_sets.g_set[*].held_copy"]
reason = "the held copy is unchanged while the commit request is high; the core copies it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_region_sets.status_data"]
to = ["u_apb_regs.errors_image", "u_apb_regs.set_valid_image"]
reason = "status words are loaded on the core side only on a new request level and copied on the synchronized acknowledge"

[[coverage.exclude]]
module = "tsu_sequencer"
text = ["tri_first_eye ? tri_mask0 : tri_mask1"]
reason = "the second kept eye is eye 0 only if eye 1 is first, which needs eye 0 dropped, so that arm is never taken"
