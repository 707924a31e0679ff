include = "signoff/ucix_upright.limits.toml"
name = "ucix_upright-2.3"
design = "$start/design.json"
patience = 4

[vars]
start = "build/upright_2_3_base"
build = "build/upright_2_3"

# release 2.3: release 2.2's flow, from synthesis on, on the RTL with the ring re-arm patch
[files]
synth = "$start/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$start/place.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "release 2.3 keeps the floorplan, supply grid, ports and pins of its placed base, and places spares, clocks and routes the logic anew"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports carry shift data only; in func they are unread or held, with a budget inside
# one core cycle so that the flow needs no exception on them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/ucix_sram_probe.sv", "tb/models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after global placement and put in clock-leaf order after the tree"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latch where scan chain 0 passes from the ring_clk flops to the clk flops, open while its launching clock is low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.xfer_request", "u_ring.status_request"]
to = ["u_table.u_xfer_request_sync.first_stage", "u_table.u_status_request_sync.first_stage"]
reason = "toggle requests of the ring node, each taken into the core by its own ucix_sync2"

[[crossing]]
scheme = "synchroniser"
from = ["u_table.xfer_ack", "u_table.status_ack"]
to = ["u_ring.u_xfer_ack_sync.first_stage", "u_ring.u_status_ack_sync.first_stage"]
reason = "toggle acknowledges of the job table, each taken into the ring node by its own ucix_sync2"

[[crossing]]
scheme = "qualified"
from = ["u_ring.xfer_address", "u_ring.xfer_data"]
to = ["u_table.entry", "u_table.requested"]
reason = "the ring node loads the write word only with a new xfer_request toggle and holds it until the synchronized xfer_ack matches, and the table writes it only while the synchronized request differs from xfer_ack"

[[crossing]]
scheme = "qualified"
from = ["u_table.status_word"]
to = ["u_ring.view"]
reason = "the table loads the snapshot with the status_ack toggle and holds it until the next request, and the ring node clocks view only in the cycle after its synchronized status_ack changes"

[power]
mode = "func"
workload = "test=workload"

# feed points for the chip's bumps, printed by scripts/feed_points.tcl from the grid, in three
# rows for the taller outline (FEED_ROWS=3)
sources.VDD = [["M9", 30.960, 28.935], ["M9", 30.960, 86.805], ["M9", 30.960, 144.675], ["M9", 80.960, 28.935], ["M9", 80.960, 86.805], ["M9", 80.960, 144.675], ["M9", 130.960, 28.935], ["M9", 130.960, 86.805], ["M9", 130.960, 144.675], ["M9", 180.960, 28.935], ["M9", 180.960, 86.805], ["M9", 180.960, 144.675], ["M9", 230.960, 28.935], ["M9", 230.960, 86.805], ["M9", 230.960, 144.675], ["M9", 280.960, 28.935], ["M9", 280.960, 86.805], ["M9", 280.960, 144.675], ["M9", 330.960, 28.935], ["M9", 330.960, 86.805], ["M9", 330.960, 144.675]]
sources.VSS = [["M9", 5.960, 28.935], ["M9", 5.960, 86.805], ["M9", 5.960, 144.675], ["M9", 55.960, 28.935], ["M9", 55.960, 86.805], ["M9", 55.960, 144.675], ["M9", 105.960, 28.935], ["M9", 105.960, 86.805], ["M9", 105.960, 144.675], ["M9", 155.960, 28.935], ["M9", 155.960, 86.805], ["M9", 155.960, 144.675], ["M9", 205.960, 28.935], ["M9", 205.960, 86.805], ["M9", 205.960, 144.675], ["M9", 255.960, 28.935], ["M9", 255.960, 86.805], ["M9", 255.960, 144.675], ["M9", 305.960, 28.935], ["M9", 305.960, 86.805], ["M9", 305.960, 144.675], ["M9", 355.960, 28.935], ["M9", 355.960, 86.805], ["M9", 355.960, 144.675]]
