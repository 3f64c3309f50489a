include = "signoff/nzt_top_tall.limits.toml"
design = "designs/nzt_top_tall.json"
patience = 3

[vars]
tile_views = "build/tile/abstract"

[files]
# the netlist is nzt_top's, since the level is nzt_top laid out in the tall outline
synth = "build/top/synth/nzt_top.v"
def = "build/top_tall/final/nzt_top.def"
gds = "build/top_tall/final/nzt_top.gds"

# signals and the clock on M2 to M7; M8 and M9 carry the supply mesh alone
[routing]
top_layer = "M7"

# each source is a point on an M9 strap under a bump's 16 um pad, with each rail's
# bumps on a 50 um pitch, the VSS bumps offset by half a pitch in x and y, and
# the field centred on the die
# (written from the routed DEF by scripts/top_bump_sources.py)
[power]
sources.VDD = [["M9", 23.980, 14.527], ["M9", 23.980, 19.860], ["M9", 23.980, 25.193], ["M9", 18.580, 14.527], ["M9", 18.580, 19.860], ["M9", 18.580, 25.193], ["M9", 13.180, 14.527], ["M9", 13.180, 19.860], ["M9", 13.180, 25.193], ["M9", 23.980, 64.527], ["M9", 23.980, 69.860], ["M9", 23.980, 75.193], ["M9", 18.580, 64.527], ["M9", 18.580, 69.860], ["M9", 18.580, 75.193], ["M9", 13.180, 64.527], ["M9", 13.180, 69.860], ["M9", 13.180, 75.193], ["M9", 23.980, 114.527], ["M9", 23.980, 119.860], ["M9", 23.980, 125.193], ["M9", 18.580, 114.527], ["M9", 18.580, 119.860], ["M9", 18.580, 125.193], ["M9", 13.180, 114.527], ["M9", 13.180, 119.860], ["M9", 13.180, 125.193], ["M9", 23.980, 164.527], ["M9", 23.980, 169.860], ["M9", 23.980, 175.193], ["M9", 18.580, 164.527], ["M9", 18.580, 169.860], ["M9", 18.580, 175.193], ["M9", 13.180, 164.527], ["M9", 13.180, 169.860], ["M9", 13.180, 175.193], ["M9", 23.980, 214.527], ["M9", 23.980, 219.860], ["M9", 23.980, 225.193], ["M9", 18.580, 214.527], ["M9", 18.580, 219.860], ["M9", 18.580, 225.193], ["M9", 13.180, 214.527], ["M9", 13.180, 219.860], ["M9", 13.180, 225.193], ["M9", 23.980, 264.527], ["M9", 23.980, 269.860], ["M9", 23.980, 275.193], ["M9", 18.580, 264.527], ["M9", 18.580, 269.860], ["M9", 18.580, 275.193], ["M9", 13.180, 264.527], ["M9", 13.180, 269.860], ["M9", 13.180, 275.193], ["M9", 23.980, 314.527], ["M9", 23.980, 319.860], ["M9", 23.980, 325.193], ["M9", 18.580, 314.527], ["M9", 18.580, 319.860], ["M9", 18.580, 325.193], ["M9", 13.180, 314.527], ["M9", 13.180, 319.860], ["M9", 13.180, 325.193], ["M9", 23.980, 364.527], ["M9", 23.980, 369.860], ["M9", 23.980, 375.193], ["M9", 18.580, 364.527], ["M9", 18.580, 369.860], ["M9", 18.580, 375.193], ["M9", 13.180, 364.527], ["M9", 13.180, 369.860], ["M9", 13.180, 375.193], ["M9", 72.580, 14.527], ["M9", 72.580, 19.860], ["M9", 72.580, 25.193], ["M9", 67.180, 14.527], ["M9", 67.180, 19.860], ["M9", 67.180, 25.193], ["M9", 61.780, 14.527], ["M9", 61.780, 19.860], ["M9", 61.780, 25.193], ["M9", 72.580, 64.527], ["M9", 72.580, 69.860], ["M9", 72.580, 75.193], ["M9", 67.180, 64.527], ["M9", 67.180, 69.860], ["M9", 67.180, 75.193], ["M9", 61.780, 64.527], ["M9", 61.780, 69.860], ["M9", 61.780, 75.193], ["M9", 72.580, 114.527], ["M9", 72.580, 119.860], ["M9", 72.580, 125.193], ["M9", 67.180, 114.527], ["M9", 67.180, 119.860], ["M9", 67.180, 125.193], ["M9", 61.780, 114.527], ["M9", 61.780, 119.860], ["M9", 61.780, 125.193], ["M9", 72.580, 164.527], ["M9", 72.580, 169.860], ["M9", 72.580, 175.193], ["M9", 67.180, 164.527], ["M9", 67.180, 169.860], ["M9", 67.180, 175.193], ["M9", 61.780, 164.527], ["M9", 61.780, 169.860], ["M9", 61.780, 175.193], ["M9", 72.580, 214.527], ["M9", 72.580, 219.860], ["M9", 72.580, 225.193], ["M9", 67.180, 214.527], ["M9", 67.180, 219.860], ["M9", 67.180, 225.193], ["M9", 61.780, 214.527], ["M9", 61.780, 219.860], ["M9", 61.780, 225.193], ["M9", 72.580, 264.527], ["M9", 72.580, 269.860], ["M9", 72.580, 275.193], ["M9", 67.180, 264.527], ["M9", 67.180, 269.860], ["M9", 67.180, 275.193], ["M9", 61.780, 264.527], ["M9", 61.780, 269.860], ["M9", 61.780, 275.193], ["M9", 72.580, 314.527], ["M9", 72.580, 319.860], ["M9", 72.580, 325.193], ["M9", 67.180, 314.527], ["M9", 67.180, 319.860], ["M9", 67.180, 325.193], ["M9", 61.780, 314.527], ["M9", 61.780, 319.860], ["M9", 61.780, 325.193], ["M9", 72.580, 364.527], ["M9", 72.580, 369.860], ["M9", 72.580, 375.193], ["M9", 67.180, 364.527], ["M9", 67.180, 369.860], ["M9", 67.180, 375.193], ["M9", 61.780, 364.527], ["M9", 61.780, 369.860], ["M9", 61.780, 375.193], ["M9", 126.580, 14.527], ["M9", 126.580, 19.860], ["M9", 126.580, 25.193], ["M9", 121.180, 14.527], ["M9", 121.180, 19.860], ["M9", 121.180, 25.193], ["M9", 115.780, 14.527], ["M9", 115.780, 19.860], ["M9", 115.780, 25.193], ["M9", 126.580, 64.527], ["M9", 126.580, 69.860], ["M9", 126.580, 75.193], ["M9", 121.180, 64.527], ["M9", 121.180, 69.860], ["M9", 121.180, 75.193], ["M9", 115.780, 64.527], ["M9", 115.780, 69.860], ["M9", 115.780, 75.193], ["M9", 126.580, 114.527], ["M9", 126.580, 119.860], ["M9", 126.580, 125.193], ["M9", 121.180, 114.527], ["M9", 121.180, 119.860], ["M9", 121.180, 125.193], ["M9", 115.780, 114.527], ["M9", 115.780, 119.860], ["M9", 115.780, 125.193], ["M9", 126.580, 164.527], ["M9", 126.580, 169.860], ["M9", 126.580, 175.193], ["M9", 121.180, 164.527], ["M9", 121.180, 169.860], ["M9", 121.180, 175.193], ["M9", 115.780, 164.527], ["M9", 115.780, 169.860], ["M9", 115.780, 175.193], ["M9", 126.580, 214.527], ["M9", 126.580, 219.860], ["M9", 126.580, 225.193], ["M9", 121.180, 214.527], ["M9", 121.180, 219.860], ["M9", 121.180, 225.193], ["M9", 115.780, 214.527], ["M9", 115.780, 219.860], ["M9", 115.780, 225.193], ["M9", 126.580, 264.527], ["M9", 126.580, 269.860], ["M9", 126.580, 275.193], ["M9", 121.180, 264.527], ["M9", 121.180, 269.860], ["M9", 121.180, 275.193], ["M9", 115.780, 264.527], ["M9", 115.780, 269.860], ["M9", 115.780, 275.193], ["M9", 126.580, 314.527], ["M9", 126.580, 319.860], ["M9", 126.580, 325.193], ["M9", 121.180, 314.527], ["M9", 121.180, 319.860], ["M9", 121.180, 325.193], ["M9", 115.780, 314.527], ["M9", 115.780, 319.860], ["M9", 115.780, 325.193], ["M9", 126.580, 364.527], ["M9", 126.580, 369.860], ["M9", 126.580, 375.193], ["M9", 121.180, 364.527], ["M9", 121.180, 369.860], ["M9", 121.180, 375.193], ["M9", 115.780, 364.527], ["M9", 115.780, 369.860], ["M9", 115.780, 375.193], ["M9", 175.180, 14.527], ["M9", 175.180, 19.860], ["M9", 175.180, 25.193], ["M9", 169.780, 14.527], ["M9", 169.780, 19.860], ["M9", 169.780, 25.193], ["M9", 164.380, 14.527], ["M9", 164.380, 19.860], ["M9", 164.380, 25.193], ["M9", 175.180, 64.527], ["M9", 175.180, 69.860], ["M9", 175.180, 75.193], ["M9", 169.780, 64.527], ["M9", 169.780, 69.860], ["M9", 169.780, 75.193], ["M9", 164.380, 64.527], ["M9", 164.380, 69.860], ["M9", 164.380, 75.193], ["M9", 175.180, 114.527], ["M9", 175.180, 119.860], ["M9", 175.180, 125.193], ["M9", 169.780, 114.527], ["M9", 169.780, 119.860], ["M9", 169.780, 125.193], ["M9", 164.380, 114.527], ["M9", 164.380, 119.860], ["M9", 164.380, 125.193], ["M9", 175.180, 164.527], ["M9", 175.180, 169.860], ["M9", 175.180, 175.193], ["M9", 169.780, 164.527], ["M9", 169.780, 169.860], ["M9", 169.780, 175.193], ["M9", 164.380, 164.527], ["M9", 164.380, 169.860], ["M9", 164.380, 175.193], ["M9", 175.180, 214.527], ["M9", 175.180, 219.860], ["M9", 175.180, 225.193], ["M9", 169.780, 214.527], ["M9", 169.780, 219.860], ["M9", 169.780, 225.193], ["M9", 164.380, 214.527], ["M9", 164.380, 219.860], ["M9", 164.380, 225.193], ["M9", 175.180, 264.527], ["M9", 175.180, 269.860], ["M9", 175.180, 275.193], ["M9", 169.780, 264.527], ["M9", 169.780, 269.860], ["M9", 169.780, 275.193], ["M9", 164.380, 264.527], ["M9", 164.380, 269.860], ["M9", 164.380, 275.193], ["M9", 175.180, 314.527], ["M9", 175.180, 319.860], ["M9", 175.180, 325.193], ["M9", 169.780, 314.527], ["M9", 169.780, 319.860], ["M9", 169.780, 325.193], ["M9", 164.380, 314.527], ["M9", 164.380, 319.860], ["M9", 164.380, 325.193], ["M9", 175.180, 364.527], ["M9", 175.180, 369.860], ["M9", 175.180, 375.193], ["M9", 169.780, 364.527], ["M9", 169.780, 369.860], ["M9", 169.780, 375.193], ["M9", 164.380, 364.527], ["M9", 164.380, 369.860], ["M9", 164.380, 375.193], ["M9", 223.780, 14.527], ["M9", 223.780, 19.860], ["M9", 223.780, 25.193], ["M9", 218.380, 14.527], ["M9", 218.380, 19.860], ["M9", 218.380, 25.193], ["M9", 212.980, 14.527], ["M9", 212.980, 19.860], ["M9", 212.980, 25.193], ["M9", 223.780, 64.527], ["M9", 223.780, 69.860], ["M9", 223.780, 75.193], ["M9", 218.380, 64.527], ["M9", 218.380, 69.860], ["M9", 218.380, 75.193], ["M9", 212.980, 64.527], ["M9", 212.980, 69.860], ["M9", 212.980, 75.193], ["M9", 223.780, 114.527], ["M9", 223.780, 119.860], ["M9", 223.780, 125.193], ["M9", 218.380, 114.527], ["M9", 218.380, 119.860], ["M9", 218.380, 125.193], ["M9", 212.980, 114.527], ["M9", 212.980, 119.860], ["M9", 212.980, 125.193], ["M9", 223.780, 164.527], ["M9", 223.780, 169.860], ["M9", 223.780, 175.193], ["M9", 218.380, 164.527], ["M9", 218.380, 169.860], ["M9", 218.380, 175.193], ["M9", 212.980, 164.527], ["M9", 212.980, 169.860], ["M9", 212.980, 175.193], ["M9", 223.780, 214.527], ["M9", 223.780, 219.860], ["M9", 223.780, 225.193], ["M9", 218.380, 214.527], ["M9", 218.380, 219.860], ["M9", 218.380, 225.193], ["M9", 212.980, 214.527], ["M9", 212.980, 219.860], ["M9", 212.980, 225.193], ["M9", 223.780, 264.527], ["M9", 223.780, 269.860], ["M9", 223.780, 275.193], ["M9", 218.380, 264.527], ["M9", 218.380, 269.860], ["M9", 218.380, 275.193], ["M9", 212.980, 264.527], ["M9", 212.980, 269.860], ["M9", 212.980, 275.193], ["M9", 223.780, 314.527], ["M9", 223.780, 319.860], ["M9", 223.780, 325.193], ["M9", 218.380, 314.527], ["M9", 218.380, 319.860], ["M9", 218.380, 325.193], ["M9", 212.980, 314.527], ["M9", 212.980, 319.860], ["M9", 212.980, 325.193], ["M9", 223.780, 364.527], ["M9", 223.780, 369.860], ["M9", 223.780, 375.193], ["M9", 218.380, 364.527], ["M9", 218.380, 369.860], ["M9", 218.380, 375.193], ["M9", 212.980, 364.527], ["M9", 212.980, 369.860], ["M9", 212.980, 375.193]]
sources.VSS = [["M9", 48.280, 39.527], ["M9", 48.280, 44.860], ["M9", 48.280, 50.193], ["M9", 42.880, 39.527], ["M9", 42.880, 44.860], ["M9", 42.880, 50.193], ["M9", 37.480, 39.527], ["M9", 37.480, 44.860], ["M9", 37.480, 50.193], ["M9", 48.280, 89.527], ["M9", 48.280, 94.860], ["M9", 48.280, 100.193], ["M9", 42.880, 89.527], ["M9", 42.880, 94.860], ["M9", 42.880, 100.193], ["M9", 37.480, 89.527], ["M9", 37.480, 94.860], ["M9", 37.480, 100.193], ["M9", 48.280, 139.527], ["M9", 48.280, 144.860], ["M9", 48.280, 150.193], ["M9", 42.880, 139.527], ["M9", 42.880, 144.860], ["M9", 42.880, 150.193], ["M9", 37.480, 139.527], ["M9", 37.480, 144.860], ["M9", 37.480, 150.193], ["M9", 48.280, 189.527], ["M9", 48.280, 194.860], ["M9", 48.280, 200.193], ["M9", 42.880, 189.527], ["M9", 42.880, 194.860], ["M9", 42.880, 200.193], ["M9", 37.480, 189.527], ["M9", 37.480, 194.860], ["M9", 37.480, 200.193], ["M9", 48.280, 239.527], ["M9", 48.280, 244.860], ["M9", 48.280, 250.193], ["M9", 42.880, 239.527], ["M9", 42.880, 244.860], ["M9", 42.880, 250.193], ["M9", 37.480, 239.527], ["M9", 37.480, 244.860], ["M9", 37.480, 250.193], ["M9", 48.280, 289.527], ["M9", 48.280, 294.860], ["M9", 48.280, 300.193], ["M9", 42.880, 289.527], ["M9", 42.880, 294.860], ["M9", 42.880, 300.193], ["M9", 37.480, 289.527], ["M9", 37.480, 294.860], ["M9", 37.480, 300.193], ["M9", 48.280, 339.527], ["M9", 48.280, 344.860], ["M9", 48.280, 350.193], ["M9", 42.880, 339.527], ["M9", 42.880, 344.860], ["M9", 42.880, 350.193], ["M9", 37.480, 339.527], ["M9", 37.480, 344.860], ["M9", 37.480, 350.193], ["M9", 48.280, 389.527], ["M9", 48.280, 394.860], ["M9", 48.280, 400.193], ["M9", 42.880, 389.527], ["M9", 42.880, 394.860], ["M9", 42.880, 400.193], ["M9", 37.480, 389.527], ["M9", 37.480, 394.860], ["M9", 37.480, 400.193], ["M9", 96.880, 39.527], ["M9", 96.880, 44.860], ["M9", 96.880, 50.193], ["M9", 91.480, 39.527], ["M9", 91.480, 44.860], ["M9", 91.480, 50.193], ["M9", 86.080, 39.527], ["M9", 86.080, 44.860], ["M9", 86.080, 50.193], ["M9", 96.880, 89.527], ["M9", 96.880, 94.860], ["M9", 96.880, 100.193], ["M9", 91.480, 89.527], ["M9", 91.480, 94.860], ["M9", 91.480, 100.193], ["M9", 86.080, 89.527], ["M9", 86.080, 94.860], ["M9", 86.080, 100.193], ["M9", 96.880, 139.527], ["M9", 96.880, 144.860], ["M9", 96.880, 150.193], ["M9", 91.480, 139.527], ["M9", 91.480, 144.860], ["M9", 91.480, 150.193], ["M9", 86.080, 139.527], ["M9", 86.080, 144.860], ["M9", 86.080, 150.193], ["M9", 96.880, 189.527], ["M9", 96.880, 194.860], ["M9", 96.880, 200.193], ["M9", 91.480, 189.527], ["M9", 91.480, 194.860], ["M9", 91.480, 200.193], ["M9", 86.080, 189.527], ["M9", 86.080, 194.860], ["M9", 86.080, 200.193], ["M9", 96.880, 239.527], ["M9", 96.880, 244.860], ["M9", 96.880, 250.193], ["M9", 91.480, 239.527], ["M9", 91.480, 244.860], ["M9", 91.480, 250.193], ["M9", 86.080, 239.527], ["M9", 86.080, 244.860], ["M9", 86.080, 250.193], ["M9", 96.880, 289.527], ["M9", 96.880, 294.860], ["M9", 96.880, 300.193], ["M9", 91.480, 289.527], ["M9", 91.480, 294.860], ["M9", 91.480, 300.193], ["M9", 86.080, 289.527], ["M9", 86.080, 294.860], ["M9", 86.080, 300.193], ["M9", 96.880, 339.527], ["M9", 96.880, 344.860], ["M9", 96.880, 350.193], ["M9", 91.480, 339.527], ["M9", 91.480, 344.860], ["M9", 91.480, 350.193], ["M9", 86.080, 339.527], ["M9", 86.080, 344.860], ["M9", 86.080, 350.193], ["M9", 96.880, 389.527], ["M9", 96.880, 394.860], ["M9", 96.880, 400.193], ["M9", 91.480, 389.527], ["M9", 91.480, 394.860], ["M9", 91.480, 400.193], ["M9", 86.080, 389.527], ["M9", 86.080, 394.860], ["M9", 86.080, 400.193], ["M9", 150.880, 39.527], ["M9", 150.880, 44.860], ["M9", 150.880, 50.193], ["M9", 145.480, 39.527], ["M9", 145.480, 44.860], ["M9", 145.480, 50.193], ["M9", 140.080, 39.527], ["M9", 140.080, 44.860], ["M9", 140.080, 50.193], ["M9", 150.880, 89.527], ["M9", 150.880, 94.860], ["M9", 150.880, 100.193], ["M9", 145.480, 89.527], ["M9", 145.480, 94.860], ["M9", 145.480, 100.193], ["M9", 140.080, 89.527], ["M9", 140.080, 94.860], ["M9", 140.080, 100.193], ["M9", 150.880, 139.527], ["M9", 150.880, 144.860], ["M9", 150.880, 150.193], ["M9", 145.480, 139.527], ["M9", 145.480, 144.860], ["M9", 145.480, 150.193], ["M9", 140.080, 139.527], ["M9", 140.080, 144.860], ["M9", 140.080, 150.193], ["M9", 150.880, 189.527], ["M9", 150.880, 194.860], ["M9", 150.880, 200.193], ["M9", 145.480, 189.527], ["M9", 145.480, 194.860], ["M9", 145.480, 200.193], ["M9", 140.080, 189.527], ["M9", 140.080, 194.860], ["M9", 140.080, 200.193], ["M9", 150.880, 239.527], ["M9", 150.880, 244.860], ["M9", 150.880, 250.193], ["M9", 145.480, 239.527], ["M9", 145.480, 244.860], ["M9", 145.480, 250.193], ["M9", 140.080, 239.527], ["M9", 140.080, 244.860], ["M9", 140.080, 250.193], ["M9", 150.880, 289.527], ["M9", 150.880, 294.860], ["M9", 150.880, 300.193], ["M9", 145.480, 289.527], ["M9", 145.480, 294.860], ["M9", 145.480, 300.193], ["M9", 140.080, 289.527], ["M9", 140.080, 294.860], ["M9", 140.080, 300.193], ["M9", 150.880, 339.527], ["M9", 150.880, 344.860], ["M9", 150.880, 350.193], ["M9", 145.480, 339.527], ["M9", 145.480, 344.860], ["M9", 145.480, 350.193], ["M9", 140.080, 339.527], ["M9", 140.080, 344.860], ["M9", 140.080, 350.193], ["M9", 150.880, 389.527], ["M9", 150.880, 394.860], ["M9", 150.880, 400.193], ["M9", 145.480, 389.527], ["M9", 145.480, 394.860], ["M9", 145.480, 400.193], ["M9", 140.080, 389.527], ["M9", 140.080, 394.860], ["M9", 140.080, 400.193], ["M9", 199.480, 39.527], ["M9", 199.480, 44.860], ["M9", 199.480, 50.193], ["M9", 194.080, 39.527], ["M9", 194.080, 44.860], ["M9", 194.080, 50.193], ["M9", 188.680, 39.527], ["M9", 188.680, 44.860], ["M9", 188.680, 50.193], ["M9", 199.480, 89.527], ["M9", 199.480, 94.860], ["M9", 199.480, 100.193], ["M9", 194.080, 89.527], ["M9", 194.080, 94.860], ["M9", 194.080, 100.193], ["M9", 188.680, 89.527], ["M9", 188.680, 94.860], ["M9", 188.680, 100.193], ["M9", 199.480, 139.527], ["M9", 199.480, 144.860], ["M9", 199.480, 150.193], ["M9", 194.080, 139.527], ["M9", 194.080, 144.860], ["M9", 194.080, 150.193], ["M9", 188.680, 139.527], ["M9", 188.680, 144.860], ["M9", 188.680, 150.193], ["M9", 199.480, 189.527], ["M9", 199.480, 194.860], ["M9", 199.480, 200.193], ["M9", 194.080, 189.527], ["M9", 194.080, 194.860], ["M9", 194.080, 200.193], ["M9", 188.680, 189.527], ["M9", 188.680, 194.860], ["M9", 188.680, 200.193], ["M9", 199.480, 239.527], ["M9", 199.480, 244.860], ["M9", 199.480, 250.193], ["M9", 194.080, 239.527], ["M9", 194.080, 244.860], ["M9", 194.080, 250.193], ["M9", 188.680, 239.527], ["M9", 188.680, 244.860], ["M9", 188.680, 250.193], ["M9", 199.480, 289.527], ["M9", 199.480, 294.860], ["M9", 199.480, 300.193], ["M9", 194.080, 289.527], ["M9", 194.080, 294.860], ["M9", 194.080, 300.193], ["M9", 188.680, 289.527], ["M9", 188.680, 294.860], ["M9", 188.680, 300.193], ["M9", 199.480, 339.527], ["M9", 199.480, 344.860], ["M9", 199.480, 350.193], ["M9", 194.080, 339.527], ["M9", 194.080, 344.860], ["M9", 194.080, 350.193], ["M9", 188.680, 339.527], ["M9", 188.680, 344.860], ["M9", 188.680, 350.193], ["M9", 199.480, 389.527], ["M9", 199.480, 394.860], ["M9", 199.480, 400.193], ["M9", 194.080, 389.527], ["M9", 194.080, 394.860], ["M9", 194.080, 400.193], ["M9", 188.680, 389.527], ["M9", 188.680, 394.860], ["M9", 188.680, 400.193]]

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
gds = "build/tile/final/nzt_tile.gds"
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
