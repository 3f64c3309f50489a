include = "signoff/nzt_top.limits.toml"
design = "design.json"
patience = 3

[vars]
tile_views = "build/tile/abstract"

[files]
synth = "build/top/synth/nzt_top.v"
def = "build/top/nzt_top_placed.def"

# each source is a point on an M9 strap under a bump's 16 um pad, with each rail's
# bumps on a 50 um pitch and the VSS bumps offset by half a pitch in x and y
# (written from the placed DEF by scripts/top_bump_sources.py)
[power]
sources.VDD = [["M9", 29.880, 19.667], ["M9", 29.880, 25.000], ["M9", 29.880, 30.333], ["M9", 19.080, 19.667], ["M9", 19.080, 25.000], ["M9", 19.080, 30.333], ["M9", 29.880, 69.667], ["M9", 29.880, 75.000], ["M9", 29.880, 80.333], ["M9", 19.080, 69.667], ["M9", 19.080, 75.000], ["M9", 19.080, 80.333], ["M9", 29.880, 119.667], ["M9", 29.880, 125.000], ["M9", 29.880, 130.333], ["M9", 19.080, 119.667], ["M9", 19.080, 125.000], ["M9", 19.080, 130.333], ["M9", 29.880, 169.667], ["M9", 29.880, 175.000], ["M9", 29.880, 180.333], ["M9", 19.080, 169.667], ["M9", 19.080, 175.000], ["M9", 19.080, 180.333], ["M9", 29.880, 219.667], ["M9", 29.880, 225.000], ["M9", 29.880, 230.333], ["M9", 19.080, 219.667], ["M9", 19.080, 225.000], ["M9", 19.080, 230.333], ["M9", 73.080, 19.667], ["M9", 73.080, 25.000], ["M9", 73.080, 30.333], ["M9", 73.080, 69.667], ["M9", 73.080, 75.000], ["M9", 73.080, 80.333], ["M9", 73.080, 119.667], ["M9", 73.080, 125.000], ["M9", 73.080, 130.333], ["M9", 73.080, 169.667], ["M9", 73.080, 175.000], ["M9", 73.080, 180.333], ["M9", 73.080, 219.667], ["M9", 73.080, 225.000], ["M9", 73.080, 230.333], ["M9", 127.080, 19.667], ["M9", 127.080, 25.000], ["M9", 127.080, 30.333], ["M9", 127.080, 69.667], ["M9", 127.080, 75.000], ["M9", 127.080, 80.333], ["M9", 127.080, 119.667], ["M9", 127.080, 125.000], ["M9", 127.080, 130.333], ["M9", 127.080, 169.667], ["M9", 127.080, 175.000], ["M9", 127.080, 180.333], ["M9", 127.080, 219.667], ["M9", 127.080, 225.000], ["M9", 127.080, 230.333], ["M9", 181.080, 19.667], ["M9", 181.080, 25.000], ["M9", 181.080, 30.333], ["M9", 170.280, 19.667], ["M9", 170.280, 25.000], ["M9", 170.280, 30.333], ["M9", 181.080, 69.667], ["M9", 181.080, 75.000], ["M9", 181.080, 80.333], ["M9", 170.280, 69.667], ["M9", 170.280, 75.000], ["M9", 170.280, 80.333], ["M9", 181.080, 119.667], ["M9", 181.080, 125.000], ["M9", 181.080, 130.333], ["M9", 170.280, 119.667], ["M9", 170.280, 125.000], ["M9", 170.280, 130.333], ["M9", 181.080, 169.667], ["M9", 181.080, 175.000], ["M9", 181.080, 180.333], ["M9", 170.280, 169.667], ["M9", 170.280, 175.000], ["M9", 170.280, 180.333], ["M9", 181.080, 219.667], ["M9", 181.080, 225.000], ["M9", 181.080, 230.333], ["M9", 170.280, 219.667], ["M9", 170.280, 225.000], ["M9", 170.280, 230.333], ["M9", 228.276, 19.667], ["M9", 228.276, 25.000], ["M9", 228.276, 30.333], ["M9", 224.280, 19.667], ["M9", 224.280, 25.000], ["M9", 224.280, 30.333], ["M9", 228.276, 69.667], ["M9", 228.276, 75.000], ["M9", 228.276, 80.333], ["M9", 224.280, 69.667], ["M9", 224.280, 75.000], ["M9", 224.280, 80.333], ["M9", 228.276, 119.667], ["M9", 228.276, 125.000], ["M9", 228.276, 130.333], ["M9", 224.280, 119.667], ["M9", 224.280, 125.000], ["M9", 224.280, 130.333], ["M9", 224.280, 169.667], ["M9", 224.280, 175.000], ["M9", 224.280, 180.333], ["M9", 224.280, 219.667], ["M9", 224.280, 225.000], ["M9", 224.280, 230.333], ["M9", 278.280, 19.667], ["M9", 278.280, 25.000], ["M9", 278.280, 30.333], ["M9", 267.480, 19.667], ["M9", 267.480, 25.000], ["M9", 267.480, 30.333], ["M9", 278.280, 69.667], ["M9", 278.280, 75.000], ["M9", 278.280, 80.333], ["M9", 267.480, 69.667], ["M9", 267.480, 75.000], ["M9", 267.480, 80.333], ["M9", 278.280, 119.667], ["M9", 278.280, 125.000], ["M9", 278.280, 130.333], ["M9", 267.480, 119.667], ["M9", 267.480, 125.000], ["M9", 267.480, 130.333], ["M9", 278.280, 169.667], ["M9", 278.280, 175.000], ["M9", 278.280, 180.333], ["M9", 267.480, 169.667], ["M9", 267.480, 175.000], ["M9", 267.480, 180.333], ["M9", 278.280, 219.667], ["M9", 278.280, 225.000], ["M9", 278.280, 230.333], ["M9", 267.480, 219.667], ["M9", 267.480, 225.000], ["M9", 267.480, 230.333]]
sources.VSS = [["M9", 48.280, 44.667], ["M9", 48.280, 50.000], ["M9", 48.280, 55.333], ["M9", 48.280, 94.667], ["M9", 48.280, 100.000], ["M9", 48.280, 105.333], ["M9", 48.280, 144.667], ["M9", 48.280, 150.000], ["M9", 48.280, 155.333], ["M9", 48.280, 194.667], ["M9", 48.280, 200.000], ["M9", 48.280, 205.333], ["M9", 102.280, 44.667], ["M9", 102.280, 50.000], ["M9", 102.280, 55.333], ["M9", 102.280, 94.667], ["M9", 102.280, 100.000], ["M9", 102.280, 105.333], ["M9", 102.280, 144.667], ["M9", 102.280, 150.000], ["M9", 102.280, 155.333], ["M9", 102.280, 194.667], ["M9", 102.280, 200.000], ["M9", 102.280, 205.333], ["M9", 156.280, 44.667], ["M9", 156.280, 50.000], ["M9", 156.280, 55.333], ["M9", 145.480, 44.667], ["M9", 145.480, 50.000], ["M9", 145.480, 55.333], ["M9", 156.280, 94.667], ["M9", 156.280, 100.000], ["M9", 156.280, 105.333], ["M9", 145.480, 94.667], ["M9", 145.480, 100.000], ["M9", 145.480, 105.333], ["M9", 156.280, 144.667], ["M9", 156.280, 150.000], ["M9", 156.280, 155.333], ["M9", 145.480, 144.667], ["M9", 145.480, 150.000], ["M9", 145.480, 155.333], ["M9", 156.280, 194.667], ["M9", 156.280, 200.000], ["M9", 156.280, 205.333], ["M9", 145.480, 194.667], ["M9", 145.480, 200.000], ["M9", 145.480, 205.333], ["M9", 199.480, 44.667], ["M9", 199.480, 50.000], ["M9", 199.480, 55.333], ["M9", 199.480, 94.667], ["M9", 199.480, 100.000], ["M9", 199.480, 105.333], ["M9", 199.480, 144.667], ["M9", 199.480, 150.000], ["M9", 199.480, 155.333], ["M9", 199.480, 194.667], ["M9", 199.480, 200.000], ["M9", 199.480, 205.333], ["M9", 253.480, 44.667], ["M9", 253.480, 50.000], ["M9", 253.480, 55.333], ["M9", 242.680, 44.667], ["M9", 242.680, 50.000], ["M9", 242.680, 55.333], ["M9", 253.480, 94.667], ["M9", 253.480, 100.000], ["M9", 253.480, 105.333], ["M9", 242.680, 94.667], ["M9", 242.680, 100.000], ["M9", 242.680, 105.333], ["M9", 253.480, 144.667], ["M9", 253.480, 150.000], ["M9", 253.480, 155.333], ["M9", 242.680, 144.667], ["M9", 242.680, 150.000], ["M9", 242.680, 155.333], ["M9", 253.480, 194.667], ["M9", 253.480, 200.000], ["M9", 253.480, 205.333], ["M9", 242.680, 194.667], ["M9", 242.680, 200.000], ["M9", 242.680, 205.333]]

[[mode]]
name = "func"
sdc = ["constraints/nzt_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nzt_top_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "nzt_tile"
lef = "$tile_views/nzt_tile.lef"
lib = { slow = "$tile_views/nzt_tile_slow.lib", typical = "$tile_views/nzt_tile_typ.lib", fast = "$tile_views/nzt_tile_fast.lib" }

# APB handshake: request into clk, acknowledge and the clk-domain reset state into apb_pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.u_port.req", "u_apb_regs.u_reg_file.ack", "u_reset_sync.rst_out_n"]
reason = "request, acknowledge and the clk-domain reset state each pass two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.u_port.req_index", "u_apb_regs.u_port.req_write", "u_apb_regs.u_port.req_wdata", "u_apb_regs.u_reg_file.ack_rdata", "u_apb_regs.u_reg_file.ack_error"]
reason = "held from before the request rises until the acknowledge is seen, and loaded only under the synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in shift the reset synchronizers are outside the chains and both resets are held inactive by the tester"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset enters only its domain's reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops become scan flops and are stitched after placement; the tile chains pass through the tiles"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "quad_data[919]"]
reason = "APB decoding ignores the byte offset in address bits 1:0, and quad bit 919 is reserved and ignored"
