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
sources.VDD = [["M9", 34.780, 15.607], ["M9", 34.780, 20.940], ["M9", 34.780, 26.273], ["M9", 29.380, 15.607], ["M9", 29.380, 20.940], ["M9", 29.380, 26.273], ["M9", 23.980, 15.607], ["M9", 23.980, 20.940], ["M9", 23.980, 26.273], ["M9", 34.780, 65.607], ["M9", 34.780, 70.940], ["M9", 34.780, 76.273], ["M9", 29.380, 65.607], ["M9", 29.380, 70.940], ["M9", 29.380, 76.273], ["M9", 23.980, 65.607], ["M9", 23.980, 70.940], ["M9", 23.980, 76.273], ["M9", 34.780, 115.607], ["M9", 34.780, 120.940], ["M9", 34.780, 126.273], ["M9", 29.380, 115.607], ["M9", 29.380, 120.940], ["M9", 29.380, 126.273], ["M9", 23.980, 115.607], ["M9", 23.980, 120.940], ["M9", 23.980, 126.273], ["M9", 34.780, 165.607], ["M9", 34.780, 170.940], ["M9", 34.780, 176.273], ["M9", 29.380, 165.607], ["M9", 29.380, 170.940], ["M9", 29.380, 176.273], ["M9", 23.980, 165.607], ["M9", 23.980, 170.940], ["M9", 23.980, 176.273], ["M9", 34.780, 215.607], ["M9", 34.780, 220.940], ["M9", 34.780, 226.273], ["M9", 29.380, 215.607], ["M9", 29.380, 220.940], ["M9", 29.380, 226.273], ["M9", 23.980, 215.607], ["M9", 23.980, 220.940], ["M9", 23.980, 226.273], ["M9", 34.780, 265.607], ["M9", 34.780, 270.940], ["M9", 34.780, 276.273], ["M9", 29.380, 265.607], ["M9", 29.380, 270.940], ["M9", 29.380, 276.273], ["M9", 23.980, 265.607], ["M9", 23.980, 270.940], ["M9", 23.980, 276.273], ["M9", 34.780, 315.607], ["M9", 34.780, 320.940], ["M9", 34.780, 326.273], ["M9", 29.380, 315.607], ["M9", 29.380, 320.940], ["M9", 29.380, 326.273], ["M9", 23.980, 315.607], ["M9", 23.980, 320.940], ["M9", 23.980, 326.273], ["M9", 34.780, 365.607], ["M9", 34.780, 370.940], ["M9", 34.780, 376.273], ["M9", 29.380, 365.607], ["M9", 29.380, 370.940], ["M9", 29.380, 376.273], ["M9", 23.980, 365.607], ["M9", 23.980, 370.940], ["M9", 23.980, 376.273], ["M9", 83.380, 15.607], ["M9", 83.380, 20.940], ["M9", 83.380, 26.273], ["M9", 77.980, 15.607], ["M9", 77.980, 20.940], ["M9", 77.980, 26.273], ["M9", 72.580, 15.607], ["M9", 72.580, 20.940], ["M9", 72.580, 26.273], ["M9", 83.380, 65.607], ["M9", 83.380, 70.940], ["M9", 83.380, 76.273], ["M9", 77.980, 65.607], ["M9", 77.980, 70.940], ["M9", 77.980, 76.273], ["M9", 72.580, 65.607], ["M9", 72.580, 70.940], ["M9", 72.580, 76.273], ["M9", 83.380, 115.607], ["M9", 83.380, 120.940], ["M9", 83.380, 126.273], ["M9", 77.980, 115.607], ["M9", 77.980, 120.940], ["M9", 77.980, 126.273], ["M9", 72.580, 115.607], ["M9", 72.580, 120.940], ["M9", 72.580, 126.273], ["M9", 83.380, 165.607], ["M9", 83.380, 170.940], ["M9", 83.380, 176.273], ["M9", 77.980, 165.607], ["M9", 77.980, 170.940], ["M9", 77.980, 176.273], ["M9", 72.580, 165.607], ["M9", 72.580, 170.940], ["M9", 72.580, 176.273], ["M9", 83.380, 215.607], ["M9", 83.380, 220.940], ["M9", 83.380, 226.273], ["M9", 77.980, 215.607], ["M9", 77.980, 220.940], ["M9", 77.980, 226.273], ["M9", 72.580, 215.607], ["M9", 72.580, 220.940], ["M9", 72.580, 226.273], ["M9", 83.380, 265.607], ["M9", 83.380, 270.940], ["M9", 83.380, 276.273], ["M9", 77.980, 265.607], ["M9", 77.980, 270.940], ["M9", 77.980, 276.273], ["M9", 72.580, 265.607], ["M9", 72.580, 270.940], ["M9", 72.580, 276.273], ["M9", 83.380, 315.607], ["M9", 83.380, 320.940], ["M9", 83.380, 326.273], ["M9", 77.980, 315.607], ["M9", 77.980, 320.940], ["M9", 77.980, 326.273], ["M9", 72.580, 315.607], ["M9", 72.580, 320.940], ["M9", 72.580, 326.273], ["M9", 83.380, 365.607], ["M9", 83.380, 370.940], ["M9", 83.380, 376.273], ["M9", 77.980, 365.607], ["M9", 77.980, 370.940], ["M9", 77.980, 376.273], ["M9", 72.580, 365.607], ["M9", 72.580, 370.940], ["M9", 72.580, 376.273], ["M9", 131.980, 15.607], ["M9", 131.980, 20.940], ["M9", 131.980, 26.273], ["M9", 126.580, 15.607], ["M9", 126.580, 20.940], ["M9", 126.580, 26.273], ["M9", 121.180, 15.607], ["M9", 121.180, 20.940], ["M9", 121.180, 26.273], ["M9", 131.980, 65.607], ["M9", 131.980, 70.940], ["M9", 131.980, 76.273], ["M9", 126.580, 65.607], ["M9", 126.580, 70.940], ["M9", 126.580, 76.273], ["M9", 121.180, 65.607], ["M9", 121.180, 70.940], ["M9", 121.180, 76.273], ["M9", 131.980, 115.607], ["M9", 131.980, 120.940], ["M9", 131.980, 126.273], ["M9", 126.580, 115.607], ["M9", 126.580, 120.940], ["M9", 126.580, 126.273], ["M9", 121.180, 115.607], ["M9", 121.180, 120.940], ["M9", 121.180, 126.273], ["M9", 131.980, 165.607], ["M9", 131.980, 170.940], ["M9", 131.980, 176.273], ["M9", 126.580, 165.607], ["M9", 126.580, 170.940], ["M9", 126.580, 176.273], ["M9", 121.180, 165.607], ["M9", 121.180, 170.940], ["M9", 121.180, 176.273], ["M9", 131.980, 215.607], ["M9", 131.980, 220.940], ["M9", 131.980, 226.273], ["M9", 126.580, 215.607], ["M9", 126.580, 220.940], ["M9", 126.580, 226.273], ["M9", 121.180, 215.607], ["M9", 121.180, 220.940], ["M9", 121.180, 226.273], ["M9", 131.980, 265.607], ["M9", 131.980, 270.940], ["M9", 131.980, 276.273], ["M9", 126.580, 265.607], ["M9", 126.580, 270.940], ["M9", 126.580, 276.273], ["M9", 121.180, 265.607], ["M9", 121.180, 270.940], ["M9", 121.180, 276.273], ["M9", 131.980, 315.607], ["M9", 131.980, 320.940], ["M9", 131.980, 326.273], ["M9", 126.580, 315.607], ["M9", 126.580, 320.940], ["M9", 126.580, 326.273], ["M9", 121.180, 315.607], ["M9", 121.180, 320.940], ["M9", 121.180, 326.273], ["M9", 131.980, 365.607], ["M9", 131.980, 370.940], ["M9", 131.980, 376.273], ["M9", 126.580, 365.607], ["M9", 126.580, 370.940], ["M9", 126.580, 376.273], ["M9", 121.180, 365.607], ["M9", 121.180, 370.940], ["M9", 121.180, 376.273], ["M9", 185.980, 15.607], ["M9", 185.980, 20.940], ["M9", 185.980, 26.273], ["M9", 180.580, 15.607], ["M9", 180.580, 20.940], ["M9", 180.580, 26.273], ["M9", 175.180, 15.607], ["M9", 175.180, 20.940], ["M9", 175.180, 26.273], ["M9", 185.980, 65.607], ["M9", 185.980, 70.940], ["M9", 185.980, 76.273], ["M9", 180.580, 65.607], ["M9", 180.580, 70.940], ["M9", 180.580, 76.273], ["M9", 175.180, 65.607], ["M9", 175.180, 70.940], ["M9", 175.180, 76.273], ["M9", 185.980, 115.607], ["M9", 185.980, 120.940], ["M9", 185.980, 126.273], ["M9", 180.580, 115.607], ["M9", 180.580, 120.940], ["M9", 180.580, 126.273], ["M9", 175.180, 115.607], ["M9", 175.180, 120.940], ["M9", 175.180, 126.273], ["M9", 185.980, 165.607], ["M9", 185.980, 170.940], ["M9", 185.980, 176.273], ["M9", 180.580, 165.607], ["M9", 180.580, 170.940], ["M9", 180.580, 176.273], ["M9", 175.180, 165.607], ["M9", 175.180, 170.940], ["M9", 175.180, 176.273], ["M9", 185.980, 215.607], ["M9", 185.980, 220.940], ["M9", 185.980, 226.273], ["M9", 180.580, 215.607], ["M9", 180.580, 220.940], ["M9", 180.580, 226.273], ["M9", 175.180, 215.607], ["M9", 175.180, 220.940], ["M9", 175.180, 226.273], ["M9", 185.980, 265.607], ["M9", 185.980, 270.940], ["M9", 185.980, 276.273], ["M9", 180.580, 265.607], ["M9", 180.580, 270.940], ["M9", 180.580, 276.273], ["M9", 175.180, 265.607], ["M9", 175.180, 270.940], ["M9", 175.180, 276.273], ["M9", 185.980, 315.607], ["M9", 185.980, 320.940], ["M9", 185.980, 326.273], ["M9", 180.580, 315.607], ["M9", 180.580, 320.940], ["M9", 180.580, 326.273], ["M9", 175.180, 315.607], ["M9", 175.180, 320.940], ["M9", 175.180, 326.273], ["M9", 185.980, 365.607], ["M9", 185.980, 370.940], ["M9", 185.980, 376.273], ["M9", 180.580, 365.607], ["M9", 180.580, 370.940], ["M9", 180.580, 376.273], ["M9", 175.180, 365.607], ["M9", 175.180, 370.940], ["M9", 175.180, 376.273]]
sources.VSS = [["M9", 59.080, 40.607], ["M9", 59.080, 45.940], ["M9", 59.080, 51.273], ["M9", 53.680, 40.607], ["M9", 53.680, 45.940], ["M9", 53.680, 51.273], ["M9", 48.280, 40.607], ["M9", 48.280, 45.940], ["M9", 48.280, 51.273], ["M9", 59.080, 90.607], ["M9", 59.080, 95.940], ["M9", 59.080, 101.273], ["M9", 53.680, 90.607], ["M9", 53.680, 95.940], ["M9", 53.680, 101.273], ["M9", 48.280, 90.607], ["M9", 48.280, 95.940], ["M9", 48.280, 101.273], ["M9", 59.080, 140.607], ["M9", 59.080, 145.940], ["M9", 59.080, 151.273], ["M9", 53.680, 140.607], ["M9", 53.680, 145.940], ["M9", 53.680, 151.273], ["M9", 48.280, 140.607], ["M9", 48.280, 145.940], ["M9", 48.280, 151.273], ["M9", 59.080, 190.607], ["M9", 59.080, 195.940], ["M9", 59.080, 201.273], ["M9", 53.680, 190.607], ["M9", 53.680, 195.940], ["M9", 53.680, 201.273], ["M9", 48.280, 190.607], ["M9", 48.280, 195.940], ["M9", 48.280, 201.273], ["M9", 59.080, 240.607], ["M9", 59.080, 245.940], ["M9", 59.080, 251.273], ["M9", 53.680, 240.607], ["M9", 53.680, 245.940], ["M9", 53.680, 251.273], ["M9", 48.280, 240.607], ["M9", 48.280, 245.940], ["M9", 48.280, 251.273], ["M9", 59.080, 290.607], ["M9", 59.080, 295.940], ["M9", 59.080, 301.273], ["M9", 53.680, 290.607], ["M9", 53.680, 295.940], ["M9", 53.680, 301.273], ["M9", 48.280, 290.607], ["M9", 48.280, 295.940], ["M9", 48.280, 301.273], ["M9", 59.080, 340.607], ["M9", 59.080, 345.940], ["M9", 59.080, 351.273], ["M9", 53.680, 340.607], ["M9", 53.680, 345.940], ["M9", 53.680, 351.273], ["M9", 48.280, 340.607], ["M9", 48.280, 345.940], ["M9", 48.280, 351.273], ["M9", 59.080, 390.607], ["M9", 59.080, 395.940], ["M9", 59.080, 401.273], ["M9", 53.680, 390.607], ["M9", 53.680, 395.940], ["M9", 53.680, 401.273], ["M9", 48.280, 390.607], ["M9", 48.280, 395.940], ["M9", 48.280, 401.273], ["M9", 107.680, 40.607], ["M9", 107.680, 45.940], ["M9", 107.680, 51.273], ["M9", 102.280, 40.607], ["M9", 102.280, 45.940], ["M9", 102.280, 51.273], ["M9", 96.880, 40.607], ["M9", 96.880, 45.940], ["M9", 96.880, 51.273], ["M9", 107.680, 90.607], ["M9", 107.680, 95.940], ["M9", 107.680, 101.273], ["M9", 102.280, 90.607], ["M9", 102.280, 95.940], ["M9", 102.280, 101.273], ["M9", 96.880, 90.607], ["M9", 96.880, 95.940], ["M9", 96.880, 101.273], ["M9", 107.680, 140.607], ["M9", 107.680, 145.940], ["M9", 107.680, 151.273], ["M9", 102.280, 140.607], ["M9", 102.280, 145.940], ["M9", 102.280, 151.273], ["M9", 96.880, 140.607], ["M9", 96.880, 145.940], ["M9", 96.880, 151.273], ["M9", 107.680, 190.607], ["M9", 107.680, 195.940], ["M9", 107.680, 201.273], ["M9", 102.280, 190.607], ["M9", 102.280, 195.940], ["M9", 102.280, 201.273], ["M9", 96.880, 190.607], ["M9", 96.880, 195.940], ["M9", 96.880, 201.273], ["M9", 107.680, 240.607], ["M9", 107.680, 245.940], ["M9", 107.680, 251.273], ["M9", 102.280, 240.607], ["M9", 102.280, 245.940], ["M9", 102.280, 251.273], ["M9", 96.880, 240.607], ["M9", 96.880, 245.940], ["M9", 96.880, 251.273], ["M9", 107.680, 290.607], ["M9", 107.680, 295.940], ["M9", 107.680, 301.273], ["M9", 102.280, 290.607], ["M9", 102.280, 295.940], ["M9", 102.280, 301.273], ["M9", 96.880, 290.607], ["M9", 96.880, 295.940], ["M9", 96.880, 301.273], ["M9", 107.680, 340.607], ["M9", 107.680, 345.940], ["M9", 107.680, 351.273], ["M9", 102.280, 340.607], ["M9", 102.280, 345.940], ["M9", 102.280, 351.273], ["M9", 96.880, 340.607], ["M9", 96.880, 345.940], ["M9", 96.880, 351.273], ["M9", 107.680, 390.607], ["M9", 107.680, 395.940], ["M9", 107.680, 401.273], ["M9", 102.280, 390.607], ["M9", 102.280, 395.940], ["M9", 102.280, 401.273], ["M9", 96.880, 390.607], ["M9", 96.880, 395.940], ["M9", 96.880, 401.273], ["M9", 156.280, 40.607], ["M9", 156.280, 45.940], ["M9", 156.280, 51.273], ["M9", 150.880, 40.607], ["M9", 150.880, 45.940], ["M9", 150.880, 51.273], ["M9", 145.480, 40.607], ["M9", 145.480, 45.940], ["M9", 145.480, 51.273], ["M9", 156.280, 90.607], ["M9", 156.280, 95.940], ["M9", 156.280, 101.273], ["M9", 150.880, 90.607], ["M9", 150.880, 95.940], ["M9", 150.880, 101.273], ["M9", 145.480, 90.607], ["M9", 145.480, 95.940], ["M9", 145.480, 101.273], ["M9", 156.280, 140.607], ["M9", 156.280, 145.940], ["M9", 156.280, 151.273], ["M9", 150.880, 140.607], ["M9", 150.880, 145.940], ["M9", 150.880, 151.273], ["M9", 145.480, 140.607], ["M9", 145.480, 145.940], ["M9", 145.480, 151.273], ["M9", 156.280, 190.607], ["M9", 156.280, 195.940], ["M9", 156.280, 201.273], ["M9", 150.880, 190.607], ["M9", 150.880, 195.940], ["M9", 150.880, 201.273], ["M9", 145.480, 190.607], ["M9", 145.480, 195.940], ["M9", 145.480, 201.273], ["M9", 156.280, 240.607], ["M9", 156.280, 245.940], ["M9", 156.280, 251.273], ["M9", 150.880, 240.607], ["M9", 150.880, 245.940], ["M9", 150.880, 251.273], ["M9", 145.480, 240.607], ["M9", 145.480, 245.940], ["M9", 145.480, 251.273], ["M9", 156.280, 290.607], ["M9", 156.280, 295.940], ["M9", 156.280, 301.273], ["M9", 150.880, 290.607], ["M9", 150.880, 295.940], ["M9", 150.880, 301.273], ["M9", 145.480, 290.607], ["M9", 145.480, 295.940], ["M9", 145.480, 301.273], ["M9", 156.280, 340.607], ["M9", 156.280, 345.940], ["M9", 156.280, 351.273], ["M9", 150.880, 340.607], ["M9", 150.880, 345.940], ["M9", 150.880, 351.273], ["M9", 145.480, 340.607], ["M9", 145.480, 345.940], ["M9", 145.480, 351.273], ["M9", 156.280, 390.607], ["M9", 156.280, 395.940], ["M9", 156.280, 401.273], ["M9", 150.880, 390.607], ["M9", 150.880, 395.940], ["M9", 150.880, 401.273], ["M9", 145.480, 390.607], ["M9", 145.480, 395.940], ["M9", 145.480, 401.273], ["M9", 210.280, 40.607], ["M9", 210.280, 45.940], ["M9", 210.280, 51.273], ["M9", 204.880, 40.607], ["M9", 204.880, 45.940], ["M9", 204.880, 51.273], ["M9", 199.480, 40.607], ["M9", 199.480, 45.940], ["M9", 199.480, 51.273], ["M9", 210.280, 90.607], ["M9", 210.280, 95.940], ["M9", 210.280, 101.273], ["M9", 204.880, 90.607], ["M9", 204.880, 95.940], ["M9", 204.880, 101.273], ["M9", 199.480, 90.607], ["M9", 199.480, 95.940], ["M9", 199.480, 101.273], ["M9", 210.280, 140.607], ["M9", 210.280, 145.940], ["M9", 210.280, 151.273], ["M9", 204.880, 140.607], ["M9", 204.880, 145.940], ["M9", 204.880, 151.273], ["M9", 199.480, 140.607], ["M9", 199.480, 145.940], ["M9", 199.480, 151.273], ["M9", 210.280, 190.607], ["M9", 210.280, 195.940], ["M9", 210.280, 201.273], ["M9", 204.880, 190.607], ["M9", 204.880, 195.940], ["M9", 204.880, 201.273], ["M9", 199.480, 190.607], ["M9", 199.480, 195.940], ["M9", 199.480, 201.273], ["M9", 210.280, 240.607], ["M9", 210.280, 245.940], ["M9", 210.280, 251.273], ["M9", 204.880, 240.607], ["M9", 204.880, 245.940], ["M9", 204.880, 251.273], ["M9", 199.480, 240.607], ["M9", 199.480, 245.940], ["M9", 199.480, 251.273], ["M9", 210.280, 290.607], ["M9", 210.280, 295.940], ["M9", 210.280, 301.273], ["M9", 204.880, 290.607], ["M9", 204.880, 295.940], ["M9", 204.880, 301.273], ["M9", 199.480, 290.607], ["M9", 199.480, 295.940], ["M9", 199.480, 301.273], ["M9", 210.280, 340.607], ["M9", 210.280, 345.940], ["M9", 210.280, 351.273], ["M9", 204.880, 340.607], ["M9", 204.880, 345.940], ["M9", 204.880, 351.273], ["M9", 199.480, 340.607], ["M9", 199.480, 345.940], ["M9", 199.480, 351.273], ["M9", 210.280, 390.607], ["M9", 210.280, 395.940], ["M9", 210.280, 401.273], ["M9", 204.880, 390.607], ["M9", 204.880, 395.940], ["M9", 204.880, 401.273], ["M9", 199.480, 390.607], ["M9", 199.480, 395.940], ["M9", 199.480, 401.273]]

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
