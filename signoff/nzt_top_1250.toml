include = "signoff/nzt_top_1250.limits.toml"
design = "designs/nzt_top_1250.json"
patience = 3

[vars]
tile_views = "build/tile_1250/abstract"

[files]
synth = "build/top_1250/synth/nzt_top.v"
def = "build/top_1250/final/nzt_top.def"
gds = "build/top_1250/final/nzt_top.gds"

# signals and the clock on M2 to M7; M8 and M9 carry the supply mesh alone
[routing]
top_layer = "M7"

# each source is a point on an M9 strap under a bump's 16 um pad, with each rail's
# bumps on a 50 um pitch, the VSS bumps offset by half a pitch in x and y, and
# the field centred on the die
# (written from the routed DEF by scripts/top_bump_sources.py)
[power]
sources.VDD = [["M9", 23.980, 23.647], ["M9", 23.980, 28.980], ["M9", 23.980, 34.313], ["M9", 18.580, 23.647], ["M9", 18.580, 28.980], ["M9", 18.580, 34.313], ["M9", 13.180, 23.647], ["M9", 13.180, 28.980], ["M9", 13.180, 34.313], ["M9", 23.980, 73.647], ["M9", 23.980, 78.980], ["M9", 23.980, 84.313], ["M9", 18.580, 73.647], ["M9", 18.580, 78.980], ["M9", 18.580, 84.313], ["M9", 13.180, 73.647], ["M9", 13.180, 78.980], ["M9", 13.180, 84.313], ["M9", 23.980, 123.647], ["M9", 23.980, 128.980], ["M9", 23.980, 134.313], ["M9", 18.580, 123.647], ["M9", 18.580, 128.980], ["M9", 18.580, 134.313], ["M9", 13.180, 123.647], ["M9", 13.180, 128.980], ["M9", 13.180, 134.313], ["M9", 23.980, 173.647], ["M9", 23.980, 178.980], ["M9", 23.980, 184.313], ["M9", 18.580, 173.647], ["M9", 18.580, 178.980], ["M9", 18.580, 184.313], ["M9", 13.180, 173.647], ["M9", 13.180, 178.980], ["M9", 13.180, 184.313], ["M9", 23.980, 223.647], ["M9", 23.980, 228.980], ["M9", 23.980, 234.313], ["M9", 18.580, 223.647], ["M9", 18.580, 228.980], ["M9", 18.580, 234.313], ["M9", 13.180, 223.647], ["M9", 13.180, 228.980], ["M9", 13.180, 234.313], ["M9", 72.580, 23.647], ["M9", 72.580, 28.980], ["M9", 72.580, 34.313], ["M9", 67.180, 23.647], ["M9", 67.180, 28.980], ["M9", 67.180, 34.313], ["M9", 61.780, 23.647], ["M9", 61.780, 28.980], ["M9", 61.780, 34.313], ["M9", 72.580, 73.647], ["M9", 72.580, 78.980], ["M9", 72.580, 84.313], ["M9", 67.180, 73.647], ["M9", 67.180, 78.980], ["M9", 67.180, 84.313], ["M9", 61.780, 73.647], ["M9", 61.780, 78.980], ["M9", 61.780, 84.313], ["M9", 72.580, 123.647], ["M9", 72.580, 128.980], ["M9", 72.580, 134.313], ["M9", 67.180, 123.647], ["M9", 67.180, 128.980], ["M9", 67.180, 134.313], ["M9", 61.780, 123.647], ["M9", 61.780, 128.980], ["M9", 61.780, 134.313], ["M9", 72.580, 173.647], ["M9", 72.580, 178.980], ["M9", 72.580, 184.313], ["M9", 67.180, 173.647], ["M9", 67.180, 178.980], ["M9", 67.180, 184.313], ["M9", 61.780, 173.647], ["M9", 61.780, 178.980], ["M9", 61.780, 184.313], ["M9", 72.580, 223.647], ["M9", 72.580, 228.980], ["M9", 72.580, 234.313], ["M9", 67.180, 223.647], ["M9", 67.180, 228.980], ["M9", 67.180, 234.313], ["M9", 61.780, 223.647], ["M9", 61.780, 228.980], ["M9", 61.780, 234.313], ["M9", 121.180, 23.647], ["M9", 121.180, 28.980], ["M9", 121.180, 34.313], ["M9", 115.780, 23.647], ["M9", 115.780, 28.980], ["M9", 115.780, 34.313], ["M9", 110.380, 23.647], ["M9", 110.380, 28.980], ["M9", 110.380, 34.313], ["M9", 121.180, 73.647], ["M9", 121.180, 78.980], ["M9", 121.180, 84.313], ["M9", 115.780, 73.647], ["M9", 115.780, 78.980], ["M9", 115.780, 84.313], ["M9", 110.380, 73.647], ["M9", 110.380, 78.980], ["M9", 110.380, 84.313], ["M9", 121.180, 123.647], ["M9", 121.180, 128.980], ["M9", 121.180, 134.313], ["M9", 115.780, 123.647], ["M9", 115.780, 128.980], ["M9", 115.780, 134.313], ["M9", 110.380, 123.647], ["M9", 110.380, 128.980], ["M9", 110.380, 134.313], ["M9", 121.180, 173.647], ["M9", 121.180, 178.980], ["M9", 121.180, 184.313], ["M9", 115.780, 173.647], ["M9", 115.780, 178.980], ["M9", 115.780, 184.313], ["M9", 110.380, 173.647], ["M9", 110.380, 178.980], ["M9", 110.380, 184.313], ["M9", 121.180, 223.647], ["M9", 121.180, 228.980], ["M9", 121.180, 234.313], ["M9", 115.780, 223.647], ["M9", 115.780, 228.980], ["M9", 115.780, 234.313], ["M9", 110.380, 223.647], ["M9", 110.380, 228.980], ["M9", 110.380, 234.313], ["M9", 169.780, 23.647], ["M9", 169.780, 28.980], ["M9", 169.780, 34.313], ["M9", 164.380, 23.647], ["M9", 164.380, 28.980], ["M9", 164.380, 34.313], ["M9", 158.980, 23.647], ["M9", 158.980, 28.980], ["M9", 158.980, 34.313], ["M9", 169.780, 73.647], ["M9", 169.780, 78.980], ["M9", 169.780, 84.313], ["M9", 164.380, 73.647], ["M9", 164.380, 78.980], ["M9", 164.380, 84.313], ["M9", 158.980, 73.647], ["M9", 158.980, 78.980], ["M9", 158.980, 84.313], ["M9", 169.780, 123.647], ["M9", 169.780, 128.980], ["M9", 169.780, 134.313], ["M9", 164.380, 123.647], ["M9", 164.380, 128.980], ["M9", 164.380, 134.313], ["M9", 158.980, 123.647], ["M9", 158.980, 128.980], ["M9", 158.980, 134.313], ["M9", 169.780, 173.647], ["M9", 169.780, 178.980], ["M9", 169.780, 184.313], ["M9", 164.380, 173.647], ["M9", 164.380, 178.980], ["M9", 164.380, 184.313], ["M9", 158.980, 173.647], ["M9", 158.980, 178.980], ["M9", 158.980, 184.313], ["M9", 169.780, 223.647], ["M9", 169.780, 228.980], ["M9", 169.780, 234.313], ["M9", 164.380, 223.647], ["M9", 164.380, 228.980], ["M9", 164.380, 234.313], ["M9", 158.980, 223.647], ["M9", 158.980, 228.980], ["M9", 158.980, 234.313], ["M9", 223.780, 23.647], ["M9", 223.780, 28.980], ["M9", 223.780, 34.313], ["M9", 218.380, 23.647], ["M9", 218.380, 28.980], ["M9", 218.380, 34.313], ["M9", 212.980, 23.647], ["M9", 212.980, 28.980], ["M9", 212.980, 34.313], ["M9", 223.780, 73.647], ["M9", 223.780, 78.980], ["M9", 223.780, 84.313], ["M9", 218.380, 73.647], ["M9", 218.380, 78.980], ["M9", 218.380, 84.313], ["M9", 212.980, 73.647], ["M9", 212.980, 78.980], ["M9", 212.980, 84.313], ["M9", 223.780, 123.647], ["M9", 223.780, 128.980], ["M9", 223.780, 134.313], ["M9", 218.380, 123.647], ["M9", 218.380, 128.980], ["M9", 218.380, 134.313], ["M9", 212.980, 123.647], ["M9", 212.980, 128.980], ["M9", 212.980, 134.313], ["M9", 223.780, 173.647], ["M9", 223.780, 178.980], ["M9", 223.780, 184.313], ["M9", 218.380, 173.647], ["M9", 218.380, 178.980], ["M9", 218.380, 184.313], ["M9", 212.980, 173.647], ["M9", 212.980, 178.980], ["M9", 212.980, 184.313], ["M9", 223.780, 223.647], ["M9", 223.780, 228.980], ["M9", 223.780, 234.313], ["M9", 218.380, 223.647], ["M9", 218.380, 228.980], ["M9", 218.380, 234.313], ["M9", 212.980, 223.647], ["M9", 212.980, 228.980], ["M9", 212.980, 234.313], ["M9", 272.380, 23.647], ["M9", 272.380, 28.980], ["M9", 272.380, 34.313], ["M9", 266.980, 23.647], ["M9", 266.980, 28.980], ["M9", 266.980, 34.313], ["M9", 261.580, 23.647], ["M9", 261.580, 28.980], ["M9", 261.580, 34.313], ["M9", 272.380, 73.647], ["M9", 272.380, 78.980], ["M9", 272.380, 84.313], ["M9", 266.980, 73.647], ["M9", 266.980, 78.980], ["M9", 266.980, 84.313], ["M9", 261.580, 73.647], ["M9", 261.580, 78.980], ["M9", 261.580, 84.313], ["M9", 272.380, 123.647], ["M9", 272.380, 128.980], ["M9", 272.380, 134.313], ["M9", 266.980, 123.647], ["M9", 266.980, 128.980], ["M9", 266.980, 134.313], ["M9", 261.580, 123.647], ["M9", 261.580, 128.980], ["M9", 261.580, 134.313], ["M9", 272.380, 173.647], ["M9", 272.380, 178.980], ["M9", 272.380, 184.313], ["M9", 266.980, 173.647], ["M9", 266.980, 178.980], ["M9", 266.980, 184.313], ["M9", 261.580, 173.647], ["M9", 261.580, 178.980], ["M9", 261.580, 184.313], ["M9", 272.380, 223.647], ["M9", 272.380, 228.980], ["M9", 272.380, 234.313], ["M9", 266.980, 223.647], ["M9", 266.980, 228.980], ["M9", 266.980, 234.313], ["M9", 261.580, 223.647], ["M9", 261.580, 228.980], ["M9", 261.580, 234.313]]
sources.VSS = [["M9", 48.280, 48.647], ["M9", 48.280, 53.980], ["M9", 48.280, 59.313], ["M9", 42.880, 48.647], ["M9", 42.880, 53.980], ["M9", 42.880, 59.313], ["M9", 37.480, 48.647], ["M9", 37.480, 53.980], ["M9", 37.480, 59.313], ["M9", 48.280, 98.647], ["M9", 48.280, 103.980], ["M9", 48.280, 109.313], ["M9", 42.880, 98.647], ["M9", 42.880, 103.980], ["M9", 42.880, 109.313], ["M9", 37.480, 98.647], ["M9", 37.480, 103.980], ["M9", 37.480, 109.313], ["M9", 48.280, 148.647], ["M9", 48.280, 153.980], ["M9", 48.280, 159.313], ["M9", 42.880, 148.647], ["M9", 42.880, 153.980], ["M9", 42.880, 159.313], ["M9", 37.480, 148.647], ["M9", 37.480, 153.980], ["M9", 37.480, 159.313], ["M9", 48.280, 198.647], ["M9", 48.280, 203.980], ["M9", 48.280, 209.313], ["M9", 42.880, 198.647], ["M9", 42.880, 203.980], ["M9", 42.880, 209.313], ["M9", 37.480, 198.647], ["M9", 37.480, 203.980], ["M9", 37.480, 209.313], ["M9", 48.280, 248.647], ["M9", 48.280, 253.980], ["M9", 48.280, 259.313], ["M9", 42.880, 248.647], ["M9", 42.880, 253.980], ["M9", 42.880, 259.313], ["M9", 37.480, 248.647], ["M9", 37.480, 253.980], ["M9", 37.480, 259.313], ["M9", 96.880, 48.647], ["M9", 96.880, 53.980], ["M9", 96.880, 59.313], ["M9", 91.480, 48.647], ["M9", 91.480, 53.980], ["M9", 91.480, 59.313], ["M9", 86.080, 48.647], ["M9", 86.080, 53.980], ["M9", 86.080, 59.313], ["M9", 96.880, 98.647], ["M9", 96.880, 103.980], ["M9", 96.880, 109.313], ["M9", 91.480, 98.647], ["M9", 91.480, 103.980], ["M9", 91.480, 109.313], ["M9", 86.080, 98.647], ["M9", 86.080, 103.980], ["M9", 86.080, 109.313], ["M9", 96.880, 148.647], ["M9", 96.880, 153.980], ["M9", 96.880, 159.313], ["M9", 91.480, 148.647], ["M9", 91.480, 153.980], ["M9", 91.480, 159.313], ["M9", 86.080, 148.647], ["M9", 86.080, 153.980], ["M9", 86.080, 159.313], ["M9", 96.880, 198.647], ["M9", 96.880, 203.980], ["M9", 96.880, 209.313], ["M9", 91.480, 198.647], ["M9", 91.480, 203.980], ["M9", 91.480, 209.313], ["M9", 86.080, 198.647], ["M9", 86.080, 203.980], ["M9", 86.080, 209.313], ["M9", 96.880, 248.647], ["M9", 96.880, 253.980], ["M9", 96.880, 259.313], ["M9", 91.480, 248.647], ["M9", 91.480, 253.980], ["M9", 91.480, 259.313], ["M9", 86.080, 248.647], ["M9", 86.080, 253.980], ["M9", 86.080, 259.313], ["M9", 145.480, 48.647], ["M9", 145.480, 53.980], ["M9", 145.480, 59.313], ["M9", 140.080, 48.647], ["M9", 140.080, 53.980], ["M9", 140.080, 59.313], ["M9", 134.680, 48.647], ["M9", 134.680, 53.980], ["M9", 134.680, 59.313], ["M9", 145.480, 98.647], ["M9", 145.480, 103.980], ["M9", 145.480, 109.313], ["M9", 140.080, 98.647], ["M9", 140.080, 103.980], ["M9", 140.080, 109.313], ["M9", 134.680, 98.647], ["M9", 134.680, 103.980], ["M9", 134.680, 109.313], ["M9", 145.480, 148.647], ["M9", 145.480, 153.980], ["M9", 145.480, 159.313], ["M9", 140.080, 148.647], ["M9", 140.080, 153.980], ["M9", 140.080, 159.313], ["M9", 134.680, 148.647], ["M9", 134.680, 153.980], ["M9", 134.680, 159.313], ["M9", 145.480, 198.647], ["M9", 145.480, 203.980], ["M9", 145.480, 209.313], ["M9", 140.080, 198.647], ["M9", 140.080, 203.980], ["M9", 140.080, 209.313], ["M9", 134.680, 198.647], ["M9", 134.680, 203.980], ["M9", 134.680, 209.313], ["M9", 145.480, 248.647], ["M9", 145.480, 253.980], ["M9", 145.480, 259.313], ["M9", 140.080, 248.647], ["M9", 140.080, 253.980], ["M9", 140.080, 259.313], ["M9", 134.680, 248.647], ["M9", 134.680, 253.980], ["M9", 134.680, 259.313], ["M9", 194.080, 48.647], ["M9", 194.080, 53.980], ["M9", 194.080, 59.313], ["M9", 188.680, 48.647], ["M9", 188.680, 53.980], ["M9", 188.680, 59.313], ["M9", 183.280, 48.647], ["M9", 183.280, 53.980], ["M9", 183.280, 59.313], ["M9", 194.080, 98.647], ["M9", 194.080, 103.980], ["M9", 194.080, 109.313], ["M9", 188.680, 98.647], ["M9", 188.680, 103.980], ["M9", 188.680, 109.313], ["M9", 183.280, 98.647], ["M9", 183.280, 103.980], ["M9", 183.280, 109.313], ["M9", 194.080, 148.647], ["M9", 194.080, 153.980], ["M9", 194.080, 159.313], ["M9", 188.680, 148.647], ["M9", 188.680, 153.980], ["M9", 188.680, 159.313], ["M9", 183.280, 148.647], ["M9", 183.280, 153.980], ["M9", 183.280, 159.313], ["M9", 194.080, 198.647], ["M9", 194.080, 203.980], ["M9", 194.080, 209.313], ["M9", 188.680, 198.647], ["M9", 188.680, 203.980], ["M9", 188.680, 209.313], ["M9", 183.280, 198.647], ["M9", 183.280, 203.980], ["M9", 183.280, 209.313], ["M9", 194.080, 248.647], ["M9", 194.080, 253.980], ["M9", 194.080, 259.313], ["M9", 188.680, 248.647], ["M9", 188.680, 253.980], ["M9", 188.680, 259.313], ["M9", 183.280, 248.647], ["M9", 183.280, 253.980], ["M9", 183.280, 259.313], ["M9", 248.080, 48.647], ["M9", 248.080, 53.980], ["M9", 248.080, 59.313], ["M9", 242.680, 48.647], ["M9", 242.680, 53.980], ["M9", 242.680, 59.313], ["M9", 237.280, 48.647], ["M9", 237.280, 53.980], ["M9", 237.280, 59.313], ["M9", 248.080, 98.647], ["M9", 248.080, 103.980], ["M9", 248.080, 109.313], ["M9", 242.680, 98.647], ["M9", 242.680, 103.980], ["M9", 242.680, 109.313], ["M9", 237.280, 98.647], ["M9", 237.280, 103.980], ["M9", 237.280, 109.313], ["M9", 248.080, 148.647], ["M9", 248.080, 153.980], ["M9", 248.080, 159.313], ["M9", 242.680, 148.647], ["M9", 242.680, 153.980], ["M9", 242.680, 159.313], ["M9", 237.280, 148.647], ["M9", 237.280, 153.980], ["M9", 237.280, 159.313], ["M9", 248.080, 198.647], ["M9", 248.080, 203.980], ["M9", 248.080, 209.313], ["M9", 242.680, 198.647], ["M9", 242.680, 203.980], ["M9", 242.680, 209.313], ["M9", 237.280, 198.647], ["M9", 237.280, 203.980], ["M9", 237.280, 209.313], ["M9", 248.080, 248.647], ["M9", 248.080, 253.980], ["M9", 248.080, 259.313], ["M9", 242.680, 248.647], ["M9", 242.680, 253.980], ["M9", 242.680, 259.313], ["M9", 237.280, 248.647], ["M9", 237.280, 253.980], ["M9", 237.280, 259.313], ["M9", 296.680, 48.647], ["M9", 296.680, 53.980], ["M9", 296.680, 59.313], ["M9", 291.280, 48.647], ["M9", 291.280, 53.980], ["M9", 291.280, 59.313], ["M9", 285.880, 48.647], ["M9", 285.880, 53.980], ["M9", 285.880, 59.313], ["M9", 296.680, 98.647], ["M9", 296.680, 103.980], ["M9", 296.680, 109.313], ["M9", 291.280, 98.647], ["M9", 291.280, 103.980], ["M9", 291.280, 109.313], ["M9", 285.880, 98.647], ["M9", 285.880, 103.980], ["M9", 285.880, 109.313], ["M9", 296.680, 148.647], ["M9", 296.680, 153.980], ["M9", 296.680, 159.313], ["M9", 291.280, 148.647], ["M9", 291.280, 153.980], ["M9", 291.280, 159.313], ["M9", 285.880, 148.647], ["M9", 285.880, 153.980], ["M9", 285.880, 159.313], ["M9", 296.680, 198.647], ["M9", 296.680, 203.980], ["M9", 296.680, 209.313], ["M9", 291.280, 198.647], ["M9", 291.280, 203.980], ["M9", 291.280, 209.313], ["M9", 285.880, 198.647], ["M9", 285.880, 203.980], ["M9", 285.880, 209.313], ["M9", 296.680, 248.647], ["M9", 296.680, 253.980], ["M9", 296.680, 259.313], ["M9", 291.280, 248.647], ["M9", 291.280, 253.980], ["M9", 291.280, 259.313], ["M9", 285.880, 248.647], ["M9", 285.880, 253.980], ["M9", 285.880, 259.313]]

[[mode]]
name = "func"
sdc = ["constraints/nzt_top_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nzt_top_1250_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "nzt_tile"
lef = "$tile_views/nzt_tile.lef"
gds = "build/tile_1250/final/nzt_tile.gds"
report = "build/signoff/nzt_tile_1250/report.json"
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
