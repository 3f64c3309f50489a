include = "signoff/nzt_tile_1250.limits.toml"
design = "designs/nzt_tile_1250.json"

[files]
synth = "build/tile_1250/synth/nzt_tile.v"
def = "build/tile_1250/final/nzt_tile.def"
gds = "build/tile_1250/final/nzt_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/nzt_tile_1250_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nzt_tile_shift.sdc"]

# port budgets of the tile inside the top: inputs arrive by 60% of the period, outputs leave by 25%;
# the broadcast inputs arrive no earlier than 30 ps (3.75% of the period) after the mean clock
[[timing.port]]
name = "*"
input_pct = [3.75, 60.0]
output_pct = [0.0, 75.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# no macro and no clock-domain crossing inside the tile; the SRAMs stand beside it in the top's bench
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x256"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched into two chains after global placement, and the RTL ties scan_out low"
