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
sources.VDD = [["M9", 23.980, 15.607], ["M9", 23.980, 20.940], ["M9", 23.980, 26.273], ["M9", 18.580, 15.607], ["M9", 18.580, 20.940], ["M9", 18.580, 26.273], ["M9", 13.180, 15.607], ["M9", 13.180, 20.940], ["M9", 13.180, 26.273], ["M9", 23.980, 65.607], ["M9", 23.980, 70.940], ["M9", 23.980, 76.273], ["M9", 18.580, 65.607], ["M9", 18.580, 70.940], ["M9", 18.580, 76.273], ["M9", 13.180, 65.607], ["M9", 13.180, 70.940], ["M9", 13.180, 76.273], ["M9", 23.980, 115.607], ["M9", 23.980, 120.940], ["M9", 23.980, 126.273], ["M9", 18.580, 115.607], ["M9", 18.580, 120.940], ["M9", 18.580, 126.273], ["M9", 13.180, 115.607], ["M9", 13.180, 120.940], ["M9", 13.180, 126.273], ["M9", 23.980, 165.607], ["M9", 23.980, 170.940], ["M9", 23.980, 176.273], ["M9", 18.580, 165.607], ["M9", 18.580, 170.940], ["M9", 18.580, 176.273], ["M9", 13.180, 165.607], ["M9", 13.180, 170.940], ["M9", 13.180, 176.273], ["M9", 23.980, 215.607], ["M9", 23.980, 220.940], ["M9", 23.980, 226.273], ["M9", 18.580, 215.607], ["M9", 18.580, 220.940], ["M9", 18.580, 226.273], ["M9", 13.180, 215.607], ["M9", 13.180, 220.940], ["M9", 13.180, 226.273], ["M9", 23.980, 265.607], ["M9", 23.980, 270.940], ["M9", 23.980, 276.273], ["M9", 18.580, 265.607], ["M9", 18.580, 270.940], ["M9", 18.580, 276.273], ["M9", 13.180, 265.607], ["M9", 13.180, 270.940], ["M9", 13.180, 276.273], ["M9", 23.980, 315.607], ["M9", 23.980, 320.940], ["M9", 23.980, 326.273], ["M9", 18.580, 315.607], ["M9", 18.580, 320.940], ["M9", 18.580, 326.273], ["M9", 13.180, 315.607], ["M9", 13.180, 320.940], ["M9", 13.180, 326.273], ["M9", 23.980, 365.607], ["M9", 23.980, 370.940], ["M9", 23.980, 376.273], ["M9", 18.580, 365.607], ["M9", 18.580, 370.940], ["M9", 18.580, 376.273], ["M9", 13.180, 365.607], ["M9", 13.180, 370.940], ["M9", 13.180, 376.273], ["M9", 72.580, 15.607], ["M9", 72.580, 20.940], ["M9", 72.580, 26.273], ["M9", 67.180, 15.607], ["M9", 67.180, 20.940], ["M9", 67.180, 26.273], ["M9", 61.780, 15.607], ["M9", 61.780, 20.940], ["M9", 61.780, 26.273], ["M9", 72.580, 65.607], ["M9", 72.580, 70.940], ["M9", 72.580, 76.273], ["M9", 67.180, 65.607], ["M9", 67.180, 70.940], ["M9", 67.180, 76.273], ["M9", 61.780, 65.607], ["M9", 61.780, 70.940], ["M9", 61.780, 76.273], ["M9", 72.580, 115.607], ["M9", 72.580, 120.940], ["M9", 72.580, 126.273], ["M9", 67.180, 115.607], ["M9", 67.180, 120.940], ["M9", 67.180, 126.273], ["M9", 61.780, 115.607], ["M9", 61.780, 120.940], ["M9", 61.780, 126.273], ["M9", 72.580, 165.607], ["M9", 72.580, 170.940], ["M9", 72.580, 176.273], ["M9", 67.180, 165.607], ["M9", 67.180, 170.940], ["M9", 67.180, 176.273], ["M9", 61.780, 165.607], ["M9", 61.780, 170.940], ["M9", 61.780, 176.273], ["M9", 72.580, 215.607], ["M9", 72.580, 220.940], ["M9", 72.580, 226.273], ["M9", 67.180, 215.607], ["M9", 67.180, 220.940], ["M9", 67.180, 226.273], ["M9", 61.780, 215.607], ["M9", 61.780, 220.940], ["M9", 61.780, 226.273], ["M9", 72.580, 265.607], ["M9", 72.580, 270.940], ["M9", 72.580, 276.273], ["M9", 67.180, 265.607], ["M9", 67.180, 270.940], ["M9", 67.180, 276.273], ["M9", 61.780, 265.607], ["M9", 61.780, 270.940], ["M9", 61.780, 276.273], ["M9", 72.580, 315.607], ["M9", 72.580, 320.940], ["M9", 72.580, 326.273], ["M9", 67.180, 315.607], ["M9", 67.180, 320.940], ["M9", 67.180, 326.273], ["M9", 61.780, 315.607], ["M9", 61.780, 320.940], ["M9", 61.780, 326.273], ["M9", 72.580, 365.607], ["M9", 72.580, 370.940], ["M9", 72.580, 376.273], ["M9", 67.180, 365.607], ["M9", 67.180, 370.940], ["M9", 67.180, 376.273], ["M9", 61.780, 365.607], ["M9", 61.780, 370.940], ["M9", 61.780, 376.273], ["M9", 126.580, 15.607], ["M9", 126.580, 20.940], ["M9", 126.580, 26.273], ["M9", 121.180, 15.607], ["M9", 121.180, 20.940], ["M9", 121.180, 26.273], ["M9", 115.780, 15.607], ["M9", 115.780, 20.940], ["M9", 115.780, 26.273], ["M9", 126.580, 65.607], ["M9", 126.580, 70.940], ["M9", 126.580, 76.273], ["M9", 121.180, 65.607], ["M9", 121.180, 70.940], ["M9", 121.180, 76.273], ["M9", 115.780, 65.607], ["M9", 115.780, 70.940], ["M9", 115.780, 76.273], ["M9", 126.580, 115.607], ["M9", 126.580, 120.940], ["M9", 126.580, 126.273], ["M9", 121.180, 115.607], ["M9", 121.180, 120.940], ["M9", 121.180, 126.273], ["M9", 115.780, 115.607], ["M9", 115.780, 120.940], ["M9", 115.780, 126.273], ["M9", 126.580, 165.607], ["M9", 126.580, 170.940], ["M9", 126.580, 176.273], ["M9", 121.180, 165.607], ["M9", 121.180, 170.940], ["M9", 121.180, 176.273], ["M9", 115.780, 165.607], ["M9", 115.780, 170.940], ["M9", 115.780, 176.273], ["M9", 126.580, 215.607], ["M9", 126.580, 220.940], ["M9", 126.580, 226.273], ["M9", 121.180, 215.607], ["M9", 121.180, 220.940], ["M9", 121.180, 226.273], ["M9", 115.780, 215.607], ["M9", 115.780, 220.940], ["M9", 115.780, 226.273], ["M9", 126.580, 265.607], ["M9", 126.580, 270.940], ["M9", 126.580, 276.273], ["M9", 121.180, 265.607], ["M9", 121.180, 270.940], ["M9", 121.180, 276.273], ["M9", 115.780, 265.607], ["M9", 115.780, 270.940], ["M9", 115.780, 276.273], ["M9", 126.580, 315.607], ["M9", 126.580, 320.940], ["M9", 126.580, 326.273], ["M9", 121.180, 315.607], ["M9", 121.180, 320.940], ["M9", 121.180, 326.273], ["M9", 115.780, 315.607], ["M9", 115.780, 320.940], ["M9", 115.780, 326.273], ["M9", 126.580, 365.607], ["M9", 126.580, 370.940], ["M9", 126.580, 376.273], ["M9", 121.180, 365.607], ["M9", 121.180, 370.940], ["M9", 121.180, 376.273], ["M9", 115.780, 365.607], ["M9", 115.780, 370.940], ["M9", 115.780, 376.273], ["M9", 175.180, 15.607], ["M9", 175.180, 20.940], ["M9", 175.180, 26.273], ["M9", 169.780, 15.607], ["M9", 169.780, 20.940], ["M9", 169.780, 26.273], ["M9", 164.380, 15.607], ["M9", 164.380, 20.940], ["M9", 164.380, 26.273], ["M9", 175.180, 65.607], ["M9", 175.180, 70.940], ["M9", 175.180, 76.273], ["M9", 169.780, 65.607], ["M9", 169.780, 70.940], ["M9", 169.780, 76.273], ["M9", 164.380, 65.607], ["M9", 164.380, 70.940], ["M9", 164.380, 76.273], ["M9", 175.180, 115.607], ["M9", 175.180, 120.940], ["M9", 175.180, 126.273], ["M9", 169.780, 115.607], ["M9", 169.780, 120.940], ["M9", 169.780, 126.273], ["M9", 164.380, 115.607], ["M9", 164.380, 120.940], ["M9", 164.380, 126.273], ["M9", 175.180, 165.607], ["M9", 175.180, 170.940], ["M9", 175.180, 176.273], ["M9", 169.780, 165.607], ["M9", 169.780, 170.940], ["M9", 169.780, 176.273], ["M9", 164.380, 165.607], ["M9", 164.380, 170.940], ["M9", 164.380, 176.273], ["M9", 175.180, 215.607], ["M9", 175.180, 220.940], ["M9", 175.180, 226.273], ["M9", 169.780, 215.607], ["M9", 169.780, 220.940], ["M9", 169.780, 226.273], ["M9", 164.380, 215.607], ["M9", 164.380, 220.940], ["M9", 164.380, 226.273], ["M9", 175.180, 265.607], ["M9", 175.180, 270.940], ["M9", 175.180, 276.273], ["M9", 169.780, 265.607], ["M9", 169.780, 270.940], ["M9", 169.780, 276.273], ["M9", 164.380, 265.607], ["M9", 164.380, 270.940], ["M9", 164.380, 276.273], ["M9", 175.180, 315.607], ["M9", 175.180, 320.940], ["M9", 175.180, 326.273], ["M9", 169.780, 315.607], ["M9", 169.780, 320.940], ["M9", 169.780, 326.273], ["M9", 164.380, 315.607], ["M9", 164.380, 320.940], ["M9", 164.380, 326.273], ["M9", 175.180, 365.607], ["M9", 175.180, 370.940], ["M9", 175.180, 376.273], ["M9", 169.780, 365.607], ["M9", 169.780, 370.940], ["M9", 169.780, 376.273], ["M9", 164.380, 365.607], ["M9", 164.380, 370.940], ["M9", 164.380, 376.273], ["M9", 223.780, 15.607], ["M9", 223.780, 20.940], ["M9", 223.780, 26.273], ["M9", 218.380, 15.607], ["M9", 218.380, 20.940], ["M9", 218.380, 26.273], ["M9", 212.980, 15.607], ["M9", 212.980, 20.940], ["M9", 212.980, 26.273], ["M9", 223.780, 65.607], ["M9", 223.780, 70.940], ["M9", 223.780, 76.273], ["M9", 218.380, 65.607], ["M9", 218.380, 70.940], ["M9", 218.380, 76.273], ["M9", 212.980, 65.607], ["M9", 212.980, 70.940], ["M9", 212.980, 76.273], ["M9", 223.780, 115.607], ["M9", 223.780, 120.940], ["M9", 223.780, 126.273], ["M9", 218.380, 115.607], ["M9", 218.380, 120.940], ["M9", 218.380, 126.273], ["M9", 212.980, 115.607], ["M9", 212.980, 120.940], ["M9", 212.980, 126.273], ["M9", 223.780, 165.607], ["M9", 223.780, 170.940], ["M9", 223.780, 176.273], ["M9", 218.380, 165.607], ["M9", 218.380, 170.940], ["M9", 218.380, 176.273], ["M9", 212.980, 165.607], ["M9", 212.980, 170.940], ["M9", 212.980, 176.273], ["M9", 223.780, 215.607], ["M9", 223.780, 220.940], ["M9", 223.780, 226.273], ["M9", 218.380, 215.607], ["M9", 218.380, 220.940], ["M9", 218.380, 226.273], ["M9", 212.980, 215.607], ["M9", 212.980, 220.940], ["M9", 212.980, 226.273], ["M9", 223.780, 265.607], ["M9", 223.780, 270.940], ["M9", 223.780, 276.273], ["M9", 218.380, 265.607], ["M9", 218.380, 270.940], ["M9", 218.380, 276.273], ["M9", 212.980, 265.607], ["M9", 212.980, 270.940], ["M9", 212.980, 276.273], ["M9", 223.780, 315.607], ["M9", 223.780, 320.940], ["M9", 223.780, 326.273], ["M9", 218.380, 315.607], ["M9", 218.380, 320.940], ["M9", 218.380, 326.273], ["M9", 212.980, 315.607], ["M9", 212.980, 320.940], ["M9", 212.980, 326.273], ["M9", 223.780, 365.607], ["M9", 223.780, 370.940], ["M9", 223.780, 376.273], ["M9", 218.380, 365.607], ["M9", 218.380, 370.940], ["M9", 218.380, 376.273], ["M9", 212.980, 365.607], ["M9", 212.980, 370.940], ["M9", 212.980, 376.273]]
sources.VSS = [["M9", 48.280, 40.607], ["M9", 48.280, 45.940], ["M9", 48.280, 51.273], ["M9", 42.880, 40.607], ["M9", 42.880, 45.940], ["M9", 42.880, 51.273], ["M9", 37.480, 40.607], ["M9", 37.480, 45.940], ["M9", 37.480, 51.273], ["M9", 48.280, 90.607], ["M9", 48.280, 95.940], ["M9", 48.280, 101.273], ["M9", 42.880, 90.607], ["M9", 42.880, 95.940], ["M9", 42.880, 101.273], ["M9", 37.480, 90.607], ["M9", 37.480, 95.940], ["M9", 37.480, 101.273], ["M9", 48.280, 140.607], ["M9", 48.280, 145.940], ["M9", 48.280, 151.273], ["M9", 42.880, 140.607], ["M9", 42.880, 145.940], ["M9", 42.880, 151.273], ["M9", 37.480, 140.607], ["M9", 37.480, 145.940], ["M9", 37.480, 151.273], ["M9", 48.280, 190.607], ["M9", 48.280, 195.940], ["M9", 48.280, 201.273], ["M9", 42.880, 190.607], ["M9", 42.880, 195.940], ["M9", 42.880, 201.273], ["M9", 37.480, 190.607], ["M9", 37.480, 195.940], ["M9", 37.480, 201.273], ["M9", 48.280, 240.607], ["M9", 48.280, 245.940], ["M9", 48.280, 251.273], ["M9", 42.880, 240.607], ["M9", 42.880, 245.940], ["M9", 42.880, 251.273], ["M9", 37.480, 240.607], ["M9", 37.480, 245.940], ["M9", 37.480, 251.273], ["M9", 48.280, 290.607], ["M9", 48.280, 295.940], ["M9", 48.280, 301.273], ["M9", 42.880, 290.607], ["M9", 42.880, 295.940], ["M9", 42.880, 301.273], ["M9", 37.480, 290.607], ["M9", 37.480, 295.940], ["M9", 37.480, 301.273], ["M9", 48.280, 340.607], ["M9", 48.280, 345.940], ["M9", 48.280, 351.273], ["M9", 42.880, 340.607], ["M9", 42.880, 345.940], ["M9", 42.880, 351.273], ["M9", 37.480, 340.607], ["M9", 37.480, 345.940], ["M9", 37.480, 351.273], ["M9", 48.280, 390.607], ["M9", 48.280, 395.940], ["M9", 48.280, 401.273], ["M9", 42.880, 390.607], ["M9", 42.880, 395.940], ["M9", 42.880, 401.273], ["M9", 37.480, 390.607], ["M9", 37.480, 395.940], ["M9", 37.480, 401.273], ["M9", 96.880, 40.607], ["M9", 96.880, 45.940], ["M9", 96.880, 51.273], ["M9", 91.480, 40.607], ["M9", 91.480, 45.940], ["M9", 91.480, 51.273], ["M9", 86.080, 40.607], ["M9", 86.080, 45.940], ["M9", 86.080, 51.273], ["M9", 96.880, 90.607], ["M9", 96.880, 95.940], ["M9", 96.880, 101.273], ["M9", 91.480, 90.607], ["M9", 91.480, 95.940], ["M9", 91.480, 101.273], ["M9", 86.080, 90.607], ["M9", 86.080, 95.940], ["M9", 86.080, 101.273], ["M9", 96.880, 140.607], ["M9", 96.880, 145.940], ["M9", 96.880, 151.273], ["M9", 91.480, 140.607], ["M9", 91.480, 145.940], ["M9", 91.480, 151.273], ["M9", 86.080, 140.607], ["M9", 86.080, 145.940], ["M9", 86.080, 151.273], ["M9", 96.880, 190.607], ["M9", 96.880, 195.940], ["M9", 96.880, 201.273], ["M9", 91.480, 190.607], ["M9", 91.480, 195.940], ["M9", 91.480, 201.273], ["M9", 86.080, 190.607], ["M9", 86.080, 195.940], ["M9", 86.080, 201.273], ["M9", 96.880, 240.607], ["M9", 96.880, 245.940], ["M9", 96.880, 251.273], ["M9", 91.480, 240.607], ["M9", 91.480, 245.940], ["M9", 91.480, 251.273], ["M9", 86.080, 240.607], ["M9", 86.080, 245.940], ["M9", 86.080, 251.273], ["M9", 96.880, 290.607], ["M9", 96.880, 295.940], ["M9", 96.880, 301.273], ["M9", 91.480, 290.607], ["M9", 91.480, 295.940], ["M9", 91.480, 301.273], ["M9", 86.080, 290.607], ["M9", 86.080, 295.940], ["M9", 86.080, 301.273], ["M9", 96.880, 340.607], ["M9", 96.880, 345.940], ["M9", 96.880, 351.273], ["M9", 91.480, 340.607], ["M9", 91.480, 345.940], ["M9", 91.480, 351.273], ["M9", 86.080, 340.607], ["M9", 86.080, 345.940], ["M9", 86.080, 351.273], ["M9", 96.880, 390.607], ["M9", 96.880, 395.940], ["M9", 96.880, 401.273], ["M9", 91.480, 390.607], ["M9", 91.480, 395.940], ["M9", 91.480, 401.273], ["M9", 86.080, 390.607], ["M9", 86.080, 395.940], ["M9", 86.080, 401.273], ["M9", 150.880, 40.607], ["M9", 150.880, 45.940], ["M9", 150.880, 51.273], ["M9", 145.480, 40.607], ["M9", 145.480, 45.940], ["M9", 145.480, 51.273], ["M9", 140.080, 40.607], ["M9", 140.080, 45.940], ["M9", 140.080, 51.273], ["M9", 150.880, 90.607], ["M9", 150.880, 95.940], ["M9", 150.880, 101.273], ["M9", 145.480, 90.607], ["M9", 145.480, 95.940], ["M9", 145.480, 101.273], ["M9", 140.080, 90.607], ["M9", 140.080, 95.940], ["M9", 140.080, 101.273], ["M9", 150.880, 140.607], ["M9", 150.880, 145.940], ["M9", 150.880, 151.273], ["M9", 145.480, 140.607], ["M9", 145.480, 145.940], ["M9", 145.480, 151.273], ["M9", 140.080, 140.607], ["M9", 140.080, 145.940], ["M9", 140.080, 151.273], ["M9", 150.880, 190.607], ["M9", 150.880, 195.940], ["M9", 150.880, 201.273], ["M9", 145.480, 190.607], ["M9", 145.480, 195.940], ["M9", 145.480, 201.273], ["M9", 140.080, 190.607], ["M9", 140.080, 195.940], ["M9", 140.080, 201.273], ["M9", 150.880, 240.607], ["M9", 150.880, 245.940], ["M9", 150.880, 251.273], ["M9", 145.480, 240.607], ["M9", 145.480, 245.940], ["M9", 145.480, 251.273], ["M9", 140.080, 240.607], ["M9", 140.080, 245.940], ["M9", 140.080, 251.273], ["M9", 150.880, 290.607], ["M9", 150.880, 295.940], ["M9", 150.880, 301.273], ["M9", 145.480, 290.607], ["M9", 145.480, 295.940], ["M9", 145.480, 301.273], ["M9", 140.080, 290.607], ["M9", 140.080, 295.940], ["M9", 140.080, 301.273], ["M9", 150.880, 340.607], ["M9", 150.880, 345.940], ["M9", 150.880, 351.273], ["M9", 145.480, 340.607], ["M9", 145.480, 345.940], ["M9", 145.480, 351.273], ["M9", 140.080, 340.607], ["M9", 140.080, 345.940], ["M9", 140.080, 351.273], ["M9", 150.880, 390.607], ["M9", 150.880, 395.940], ["M9", 150.880, 401.273], ["M9", 145.480, 390.607], ["M9", 145.480, 395.940], ["M9", 145.480, 401.273], ["M9", 140.080, 390.607], ["M9", 140.080, 395.940], ["M9", 140.080, 401.273], ["M9", 199.480, 40.607], ["M9", 199.480, 45.940], ["M9", 199.480, 51.273], ["M9", 194.080, 40.607], ["M9", 194.080, 45.940], ["M9", 194.080, 51.273], ["M9", 188.680, 40.607], ["M9", 188.680, 45.940], ["M9", 188.680, 51.273], ["M9", 199.480, 90.607], ["M9", 199.480, 95.940], ["M9", 199.480, 101.273], ["M9", 194.080, 90.607], ["M9", 194.080, 95.940], ["M9", 194.080, 101.273], ["M9", 188.680, 90.607], ["M9", 188.680, 95.940], ["M9", 188.680, 101.273], ["M9", 199.480, 140.607], ["M9", 199.480, 145.940], ["M9", 199.480, 151.273], ["M9", 194.080, 140.607], ["M9", 194.080, 145.940], ["M9", 194.080, 151.273], ["M9", 188.680, 140.607], ["M9", 188.680, 145.940], ["M9", 188.680, 151.273], ["M9", 199.480, 190.607], ["M9", 199.480, 195.940], ["M9", 199.480, 201.273], ["M9", 194.080, 190.607], ["M9", 194.080, 195.940], ["M9", 194.080, 201.273], ["M9", 188.680, 190.607], ["M9", 188.680, 195.940], ["M9", 188.680, 201.273], ["M9", 199.480, 240.607], ["M9", 199.480, 245.940], ["M9", 199.480, 251.273], ["M9", 194.080, 240.607], ["M9", 194.080, 245.940], ["M9", 194.080, 251.273], ["M9", 188.680, 240.607], ["M9", 188.680, 245.940], ["M9", 188.680, 251.273], ["M9", 199.480, 290.607], ["M9", 199.480, 295.940], ["M9", 199.480, 301.273], ["M9", 194.080, 290.607], ["M9", 194.080, 295.940], ["M9", 194.080, 301.273], ["M9", 188.680, 290.607], ["M9", 188.680, 295.940], ["M9", 188.680, 301.273], ["M9", 199.480, 340.607], ["M9", 199.480, 345.940], ["M9", 199.480, 351.273], ["M9", 194.080, 340.607], ["M9", 194.080, 345.940], ["M9", 194.080, 351.273], ["M9", 188.680, 340.607], ["M9", 188.680, 345.940], ["M9", 188.680, 351.273], ["M9", 199.480, 390.607], ["M9", 199.480, 395.940], ["M9", 199.480, 401.273], ["M9", 194.080, 390.607], ["M9", 194.080, 395.940], ["M9", 194.080, 401.273], ["M9", 188.680, 390.607], ["M9", 188.680, 395.940], ["M9", 188.680, 401.273]]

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
