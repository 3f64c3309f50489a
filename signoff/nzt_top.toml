include = "signoff/nzt_top.limits.toml"
design = "design.json"
patience = 3

[vars]
tile_views = "build/tile/abstract"

[files]
synth = "build/top/synth/nzt_top.v"
def = "build/top/nzt_top_placed.def"

# each source is a point on an M9 strap under a bump's 16 um pad, with each rail's
# bumps on a 50 um pitch, the VSS bumps offset by half a pitch in x and y, and
# the field centred on the die
# (written from the placed DEF by scripts/top_bump_sources.py)
[power]
sources.VDD = [["M9", 23.980, 10.687], ["M9", 23.980, 16.020], ["M9", 23.980, 21.353], ["M9", 18.580, 10.687], ["M9", 18.580, 16.020], ["M9", 18.580, 21.353], ["M9", 13.180, 10.687], ["M9", 13.180, 16.020], ["M9", 13.180, 21.353], ["M9", 23.980, 60.687], ["M9", 23.980, 66.020], ["M9", 23.980, 71.353], ["M9", 18.580, 60.687], ["M9", 18.580, 66.020], ["M9", 18.580, 71.353], ["M9", 13.180, 60.687], ["M9", 13.180, 66.020], ["M9", 13.180, 71.353], ["M9", 23.980, 110.687], ["M9", 23.980, 116.020], ["M9", 23.980, 121.353], ["M9", 18.580, 110.687], ["M9", 18.580, 116.020], ["M9", 18.580, 121.353], ["M9", 13.180, 110.687], ["M9", 13.180, 116.020], ["M9", 13.180, 121.353], ["M9", 23.980, 160.687], ["M9", 23.980, 166.020], ["M9", 23.980, 171.353], ["M9", 18.580, 160.687], ["M9", 18.580, 166.020], ["M9", 18.580, 171.353], ["M9", 13.180, 160.687], ["M9", 13.180, 166.020], ["M9", 13.180, 171.353], ["M9", 23.980, 210.687], ["M9", 23.980, 216.020], ["M9", 23.980, 221.353], ["M9", 18.580, 210.687], ["M9", 18.580, 216.020], ["M9", 18.580, 221.353], ["M9", 13.180, 210.687], ["M9", 13.180, 216.020], ["M9", 13.180, 221.353], ["M9", 72.580, 10.687], ["M9", 72.580, 16.020], ["M9", 72.580, 21.353], ["M9", 67.180, 10.687], ["M9", 67.180, 16.020], ["M9", 67.180, 21.353], ["M9", 61.780, 10.687], ["M9", 61.780, 16.020], ["M9", 61.780, 21.353], ["M9", 72.580, 60.687], ["M9", 72.580, 66.020], ["M9", 72.580, 71.353], ["M9", 67.180, 60.687], ["M9", 67.180, 66.020], ["M9", 67.180, 71.353], ["M9", 61.780, 60.687], ["M9", 61.780, 66.020], ["M9", 61.780, 71.353], ["M9", 72.580, 110.687], ["M9", 72.580, 116.020], ["M9", 72.580, 121.353], ["M9", 67.180, 110.687], ["M9", 67.180, 116.020], ["M9", 67.180, 121.353], ["M9", 61.780, 110.687], ["M9", 61.780, 116.020], ["M9", 61.780, 121.353], ["M9", 72.580, 160.687], ["M9", 72.580, 166.020], ["M9", 72.580, 171.353], ["M9", 67.180, 160.687], ["M9", 67.180, 166.020], ["M9", 67.180, 171.353], ["M9", 61.780, 160.687], ["M9", 61.780, 166.020], ["M9", 61.780, 171.353], ["M9", 72.580, 210.687], ["M9", 72.580, 216.020], ["M9", 72.580, 221.353], ["M9", 67.180, 210.687], ["M9", 67.180, 216.020], ["M9", 67.180, 221.353], ["M9", 61.780, 210.687], ["M9", 61.780, 216.020], ["M9", 61.780, 221.353], ["M9", 121.180, 10.687], ["M9", 121.180, 16.020], ["M9", 121.180, 21.353], ["M9", 115.780, 10.687], ["M9", 115.780, 16.020], ["M9", 115.780, 21.353], ["M9", 110.380, 10.687], ["M9", 110.380, 16.020], ["M9", 110.380, 21.353], ["M9", 121.180, 60.687], ["M9", 121.180, 66.020], ["M9", 121.180, 71.353], ["M9", 115.780, 60.687], ["M9", 115.780, 66.020], ["M9", 115.780, 71.353], ["M9", 110.380, 60.687], ["M9", 110.380, 66.020], ["M9", 110.380, 71.353], ["M9", 121.180, 110.687], ["M9", 121.180, 116.020], ["M9", 121.180, 121.353], ["M9", 115.780, 110.687], ["M9", 115.780, 116.020], ["M9", 115.780, 121.353], ["M9", 110.380, 110.687], ["M9", 110.380, 116.020], ["M9", 110.380, 121.353], ["M9", 121.180, 160.687], ["M9", 121.180, 166.020], ["M9", 121.180, 171.353], ["M9", 115.780, 160.687], ["M9", 115.780, 166.020], ["M9", 115.780, 171.353], ["M9", 110.380, 160.687], ["M9", 110.380, 166.020], ["M9", 110.380, 171.353], ["M9", 121.180, 210.687], ["M9", 121.180, 216.020], ["M9", 121.180, 221.353], ["M9", 115.780, 210.687], ["M9", 115.780, 216.020], ["M9", 115.780, 221.353], ["M9", 110.380, 210.687], ["M9", 110.380, 216.020], ["M9", 110.380, 221.353], ["M9", 169.780, 10.687], ["M9", 169.780, 16.020], ["M9", 169.780, 21.353], ["M9", 164.380, 10.687], ["M9", 164.380, 16.020], ["M9", 164.380, 21.353], ["M9", 158.980, 10.687], ["M9", 158.980, 16.020], ["M9", 158.980, 21.353], ["M9", 169.780, 60.687], ["M9", 169.780, 66.020], ["M9", 169.780, 71.353], ["M9", 164.380, 60.687], ["M9", 164.380, 66.020], ["M9", 164.380, 71.353], ["M9", 158.980, 60.687], ["M9", 158.980, 66.020], ["M9", 158.980, 71.353], ["M9", 169.780, 110.687], ["M9", 169.780, 116.020], ["M9", 169.780, 121.353], ["M9", 164.380, 110.687], ["M9", 164.380, 116.020], ["M9", 164.380, 121.353], ["M9", 158.980, 110.687], ["M9", 158.980, 116.020], ["M9", 158.980, 121.353], ["M9", 169.780, 160.687], ["M9", 169.780, 166.020], ["M9", 169.780, 171.353], ["M9", 164.380, 160.687], ["M9", 164.380, 166.020], ["M9", 164.380, 171.353], ["M9", 158.980, 160.687], ["M9", 158.980, 166.020], ["M9", 158.980, 171.353], ["M9", 169.780, 210.687], ["M9", 169.780, 216.020], ["M9", 169.780, 221.353], ["M9", 164.380, 210.687], ["M9", 164.380, 216.020], ["M9", 164.380, 221.353], ["M9", 158.980, 210.687], ["M9", 158.980, 216.020], ["M9", 158.980, 221.353], ["M9", 223.780, 10.687], ["M9", 223.780, 16.020], ["M9", 223.780, 21.353], ["M9", 218.380, 10.687], ["M9", 218.380, 16.020], ["M9", 218.380, 21.353], ["M9", 212.980, 10.687], ["M9", 212.980, 16.020], ["M9", 212.980, 21.353], ["M9", 223.780, 60.687], ["M9", 223.780, 66.020], ["M9", 223.780, 71.353], ["M9", 218.380, 60.687], ["M9", 218.380, 66.020], ["M9", 218.380, 71.353], ["M9", 212.980, 60.687], ["M9", 212.980, 66.020], ["M9", 212.980, 71.353], ["M9", 223.780, 110.687], ["M9", 223.780, 116.020], ["M9", 223.780, 121.353], ["M9", 218.380, 110.687], ["M9", 218.380, 116.020], ["M9", 218.380, 121.353], ["M9", 212.980, 110.687], ["M9", 212.980, 116.020], ["M9", 212.980, 121.353], ["M9", 223.780, 160.687], ["M9", 223.780, 166.020], ["M9", 223.780, 171.353], ["M9", 218.380, 160.687], ["M9", 218.380, 166.020], ["M9", 218.380, 171.353], ["M9", 212.980, 160.687], ["M9", 212.980, 166.020], ["M9", 212.980, 171.353], ["M9", 223.780, 210.687], ["M9", 223.780, 216.020], ["M9", 223.780, 221.353], ["M9", 218.380, 210.687], ["M9", 218.380, 216.020], ["M9", 218.380, 221.353], ["M9", 212.980, 210.687], ["M9", 212.980, 216.020], ["M9", 212.980, 221.353], ["M9", 272.380, 10.687], ["M9", 272.380, 16.020], ["M9", 272.380, 21.353], ["M9", 266.980, 10.687], ["M9", 266.980, 16.020], ["M9", 266.980, 21.353], ["M9", 261.580, 10.687], ["M9", 261.580, 16.020], ["M9", 261.580, 21.353], ["M9", 272.380, 60.687], ["M9", 272.380, 66.020], ["M9", 272.380, 71.353], ["M9", 266.980, 60.687], ["M9", 266.980, 66.020], ["M9", 266.980, 71.353], ["M9", 261.580, 60.687], ["M9", 261.580, 66.020], ["M9", 261.580, 71.353], ["M9", 272.380, 110.687], ["M9", 272.380, 116.020], ["M9", 272.380, 121.353], ["M9", 266.980, 110.687], ["M9", 266.980, 116.020], ["M9", 266.980, 121.353], ["M9", 261.580, 110.687], ["M9", 261.580, 116.020], ["M9", 261.580, 121.353], ["M9", 272.380, 160.687], ["M9", 272.380, 166.020], ["M9", 272.380, 171.353], ["M9", 266.980, 160.687], ["M9", 266.980, 166.020], ["M9", 266.980, 171.353], ["M9", 261.580, 160.687], ["M9", 261.580, 166.020], ["M9", 261.580, 171.353], ["M9", 272.380, 210.687], ["M9", 272.380, 216.020], ["M9", 272.380, 221.353], ["M9", 266.980, 210.687], ["M9", 266.980, 216.020], ["M9", 266.980, 221.353], ["M9", 261.580, 210.687], ["M9", 261.580, 216.020], ["M9", 261.580, 221.353]]
sources.VSS = [["M9", 48.280, 35.687], ["M9", 48.280, 41.020], ["M9", 48.280, 46.353], ["M9", 42.880, 35.687], ["M9", 42.880, 41.020], ["M9", 42.880, 46.353], ["M9", 37.480, 35.687], ["M9", 37.480, 41.020], ["M9", 37.480, 46.353], ["M9", 48.280, 85.687], ["M9", 48.280, 91.020], ["M9", 48.280, 96.353], ["M9", 42.880, 85.687], ["M9", 42.880, 91.020], ["M9", 42.880, 96.353], ["M9", 37.480, 85.687], ["M9", 37.480, 91.020], ["M9", 37.480, 96.353], ["M9", 48.280, 135.687], ["M9", 48.280, 141.020], ["M9", 48.280, 146.353], ["M9", 42.880, 135.687], ["M9", 42.880, 141.020], ["M9", 42.880, 146.353], ["M9", 37.480, 135.687], ["M9", 37.480, 141.020], ["M9", 37.480, 146.353], ["M9", 48.280, 185.687], ["M9", 48.280, 191.020], ["M9", 48.280, 196.353], ["M9", 42.880, 185.687], ["M9", 42.880, 191.020], ["M9", 42.880, 196.353], ["M9", 37.480, 185.687], ["M9", 37.480, 191.020], ["M9", 37.480, 196.353], ["M9", 48.280, 235.687], ["M9", 48.280, 241.020], ["M9", 48.280, 246.353], ["M9", 42.880, 235.687], ["M9", 42.880, 241.020], ["M9", 42.880, 246.353], ["M9", 37.480, 235.687], ["M9", 37.480, 241.020], ["M9", 37.480, 246.353], ["M9", 96.880, 35.687], ["M9", 96.880, 41.020], ["M9", 96.880, 46.353], ["M9", 91.480, 35.687], ["M9", 91.480, 41.020], ["M9", 91.480, 46.353], ["M9", 86.080, 35.687], ["M9", 86.080, 41.020], ["M9", 86.080, 46.353], ["M9", 96.880, 85.687], ["M9", 96.880, 91.020], ["M9", 96.880, 96.353], ["M9", 91.480, 85.687], ["M9", 91.480, 91.020], ["M9", 91.480, 96.353], ["M9", 86.080, 85.687], ["M9", 86.080, 91.020], ["M9", 86.080, 96.353], ["M9", 96.880, 135.687], ["M9", 96.880, 141.020], ["M9", 96.880, 146.353], ["M9", 91.480, 135.687], ["M9", 91.480, 141.020], ["M9", 91.480, 146.353], ["M9", 86.080, 135.687], ["M9", 86.080, 141.020], ["M9", 86.080, 146.353], ["M9", 96.880, 185.687], ["M9", 96.880, 191.020], ["M9", 96.880, 196.353], ["M9", 91.480, 185.687], ["M9", 91.480, 191.020], ["M9", 91.480, 196.353], ["M9", 86.080, 185.687], ["M9", 86.080, 191.020], ["M9", 86.080, 196.353], ["M9", 96.880, 235.687], ["M9", 96.880, 241.020], ["M9", 96.880, 246.353], ["M9", 91.480, 235.687], ["M9", 91.480, 241.020], ["M9", 91.480, 246.353], ["M9", 86.080, 235.687], ["M9", 86.080, 241.020], ["M9", 86.080, 246.353], ["M9", 145.480, 35.687], ["M9", 145.480, 41.020], ["M9", 145.480, 46.353], ["M9", 140.080, 35.687], ["M9", 140.080, 41.020], ["M9", 140.080, 46.353], ["M9", 134.680, 35.687], ["M9", 134.680, 41.020], ["M9", 134.680, 46.353], ["M9", 145.480, 85.687], ["M9", 145.480, 91.020], ["M9", 145.480, 96.353], ["M9", 140.080, 85.687], ["M9", 140.080, 91.020], ["M9", 140.080, 96.353], ["M9", 134.680, 85.687], ["M9", 134.680, 91.020], ["M9", 134.680, 96.353], ["M9", 145.480, 135.687], ["M9", 145.480, 141.020], ["M9", 145.480, 146.353], ["M9", 140.080, 135.687], ["M9", 140.080, 141.020], ["M9", 140.080, 146.353], ["M9", 134.680, 135.687], ["M9", 134.680, 141.020], ["M9", 134.680, 146.353], ["M9", 145.480, 185.687], ["M9", 145.480, 191.020], ["M9", 145.480, 196.353], ["M9", 140.080, 185.687], ["M9", 140.080, 191.020], ["M9", 140.080, 196.353], ["M9", 134.680, 185.687], ["M9", 134.680, 191.020], ["M9", 134.680, 196.353], ["M9", 145.480, 235.687], ["M9", 145.480, 241.020], ["M9", 145.480, 246.353], ["M9", 140.080, 235.687], ["M9", 140.080, 241.020], ["M9", 140.080, 246.353], ["M9", 134.680, 235.687], ["M9", 134.680, 241.020], ["M9", 134.680, 246.353], ["M9", 194.080, 35.687], ["M9", 194.080, 41.020], ["M9", 194.080, 46.353], ["M9", 188.680, 35.687], ["M9", 188.680, 41.020], ["M9", 188.680, 46.353], ["M9", 183.280, 35.687], ["M9", 183.280, 41.020], ["M9", 183.280, 46.353], ["M9", 194.080, 85.687], ["M9", 194.080, 91.020], ["M9", 194.080, 96.353], ["M9", 188.680, 85.687], ["M9", 188.680, 91.020], ["M9", 188.680, 96.353], ["M9", 183.280, 85.687], ["M9", 183.280, 91.020], ["M9", 183.280, 96.353], ["M9", 194.080, 135.687], ["M9", 194.080, 141.020], ["M9", 194.080, 146.353], ["M9", 188.680, 135.687], ["M9", 188.680, 141.020], ["M9", 188.680, 146.353], ["M9", 183.280, 135.687], ["M9", 183.280, 141.020], ["M9", 183.280, 146.353], ["M9", 194.080, 185.687], ["M9", 194.080, 191.020], ["M9", 194.080, 196.353], ["M9", 188.680, 185.687], ["M9", 188.680, 191.020], ["M9", 188.680, 196.353], ["M9", 183.280, 185.687], ["M9", 183.280, 191.020], ["M9", 183.280, 196.353], ["M9", 194.080, 235.687], ["M9", 194.080, 241.020], ["M9", 194.080, 246.353], ["M9", 188.680, 235.687], ["M9", 188.680, 241.020], ["M9", 188.680, 246.353], ["M9", 183.280, 235.687], ["M9", 183.280, 241.020], ["M9", 183.280, 246.353], ["M9", 248.080, 35.687], ["M9", 248.080, 41.020], ["M9", 248.080, 46.353], ["M9", 242.680, 35.687], ["M9", 242.680, 41.020], ["M9", 242.680, 46.353], ["M9", 237.280, 35.687], ["M9", 237.280, 41.020], ["M9", 237.280, 46.353], ["M9", 248.080, 85.687], ["M9", 248.080, 91.020], ["M9", 248.080, 96.353], ["M9", 242.680, 85.687], ["M9", 242.680, 91.020], ["M9", 242.680, 96.353], ["M9", 237.280, 85.687], ["M9", 237.280, 91.020], ["M9", 237.280, 96.353], ["M9", 248.080, 135.687], ["M9", 248.080, 141.020], ["M9", 248.080, 146.353], ["M9", 242.680, 135.687], ["M9", 242.680, 141.020], ["M9", 242.680, 146.353], ["M9", 237.280, 135.687], ["M9", 237.280, 141.020], ["M9", 237.280, 146.353], ["M9", 248.080, 185.687], ["M9", 248.080, 191.020], ["M9", 248.080, 196.353], ["M9", 242.680, 185.687], ["M9", 242.680, 191.020], ["M9", 242.680, 196.353], ["M9", 237.280, 185.687], ["M9", 237.280, 191.020], ["M9", 237.280, 196.353], ["M9", 248.080, 235.687], ["M9", 248.080, 241.020], ["M9", 248.080, 246.353], ["M9", 242.680, 235.687], ["M9", 242.680, 241.020], ["M9", 242.680, 246.353], ["M9", 237.280, 235.687], ["M9", 237.280, 241.020], ["M9", 237.280, 246.353], ["M9", 296.680, 35.687], ["M9", 296.680, 41.020], ["M9", 296.680, 46.353], ["M9", 291.280, 35.687], ["M9", 291.280, 41.020], ["M9", 291.280, 46.353], ["M9", 285.880, 35.687], ["M9", 285.880, 41.020], ["M9", 285.880, 46.353], ["M9", 296.680, 85.687], ["M9", 296.680, 91.020], ["M9", 296.680, 96.353], ["M9", 291.280, 85.687], ["M9", 291.280, 91.020], ["M9", 291.280, 96.353], ["M9", 285.880, 85.687], ["M9", 285.880, 91.020], ["M9", 285.880, 96.353], ["M9", 296.680, 135.687], ["M9", 296.680, 141.020], ["M9", 296.680, 146.353], ["M9", 291.280, 135.687], ["M9", 291.280, 141.020], ["M9", 291.280, 146.353], ["M9", 285.880, 135.687], ["M9", 285.880, 141.020], ["M9", 285.880, 146.353], ["M9", 296.680, 185.687], ["M9", 296.680, 191.020], ["M9", 296.680, 196.353], ["M9", 291.280, 185.687], ["M9", 291.280, 191.020], ["M9", 291.280, 196.353], ["M9", 285.880, 185.687], ["M9", 285.880, 191.020], ["M9", 285.880, 196.353], ["M9", 296.680, 235.687], ["M9", 296.680, 241.020], ["M9", 296.680, 246.353], ["M9", 291.280, 235.687], ["M9", 291.280, 241.020], ["M9", 291.280, 246.353], ["M9", 285.880, 235.687], ["M9", 285.880, 241.020], ["M9", 285.880, 246.353]]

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
