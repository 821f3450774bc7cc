# Khella-DU power feed in the outline of the base, its revisions and the 900 MHz grade
# Bumps of the core's grid at a 50 um pitch for each rail, VDD and VSS staggered by half a pitch;
# each bump feeds the M9 straps of its rail that lie wholly or partly under its 16 um pad, at the
# pad's middle and both ends. Written by flow/power_grid.tcl for the outline in use
# (build/flow/power_sources.toml) and copied here.
[power]
sources.VDD = [["M9", 117.000, 117.000], ["M9", 117.000, 124.649], ["M9", 117.000, 17.000], ["M9", 117.000, 25.000], ["M9", 117.000, 33.000], ["M9", 117.000, 67.000], ["M9", 117.000, 75.000], ["M9", 117.000, 83.000], ["M9", 122.600, 117.000], ["M9", 122.600, 124.649], ["M9", 122.600, 17.000], ["M9", 122.600, 25.000], ["M9", 122.600, 33.000], ["M9", 122.600, 67.000], ["M9", 122.600, 75.000], ["M9", 122.600, 83.000], ["M9", 128.200, 117.000], ["M9", 128.200, 124.649], ["M9", 128.200, 17.000], ["M9", 128.200, 25.000], ["M9", 128.200, 33.000], ["M9", 128.200, 67.000], ["M9", 128.200, 75.000], ["M9", 128.200, 83.000], ["M9", 21.800, 117.000], ["M9", 21.800, 124.649], ["M9", 21.800, 17.000], ["M9", 21.800, 25.000], ["M9", 21.800, 33.000], ["M9", 21.800, 67.000], ["M9", 21.800, 75.000], ["M9", 21.800, 83.000], ["M9", 27.400, 117.000], ["M9", 27.400, 124.649], ["M9", 27.400, 17.000], ["M9", 27.400, 25.000], ["M9", 27.400, 33.000], ["M9", 27.400, 67.000], ["M9", 27.400, 75.000], ["M9", 27.400, 83.000], ["M9", 33.000, 117.000], ["M9", 33.000, 124.649], ["M9", 33.000, 17.000], ["M9", 33.000, 25.000], ["M9", 33.000, 33.000], ["M9", 33.000, 67.000], ["M9", 33.000, 75.000], ["M9", 33.000, 83.000], ["M9", 66.600, 117.000], ["M9", 66.600, 124.649], ["M9", 66.600, 17.000], ["M9", 66.600, 25.000], ["M9", 66.600, 33.000], ["M9", 66.600, 67.000], ["M9", 66.600, 75.000], ["M9", 66.600, 83.000], ["M9", 72.200, 117.000], ["M9", 72.200, 124.649], ["M9", 72.200, 17.000], ["M9", 72.200, 25.000], ["M9", 72.200, 33.000], ["M9", 72.200, 67.000], ["M9", 72.200, 75.000], ["M9", 72.200, 83.000], ["M9", 77.800, 117.000], ["M9", 77.800, 124.649], ["M9", 77.800, 17.000], ["M9", 77.800, 25.000], ["M9", 77.800, 33.000], ["M9", 77.800, 67.000], ["M9", 77.800, 75.000], ["M9", 77.800, 83.000], ["M9", 83.400, 117.000], ["M9", 83.400, 124.649], ["M9", 83.400, 17.000], ["M9", 83.400, 25.000], ["M9", 83.400, 33.000], ["M9", 83.400, 67.000], ["M9", 83.400, 75.000], ["M9", 83.400, 83.000]]
sources.VSS = [["M9", 103.000, 100.000], ["M9", 103.000, 108.000], ["M9", 103.000, 2.220], ["M9", 103.000, 42.000], ["M9", 103.000, 50.000], ["M9", 103.000, 58.000], ["M9", 103.000, 8.000], ["M9", 103.000, 92.000], ["M9", 108.600, 100.000], ["M9", 108.600, 108.000], ["M9", 108.600, 2.251], ["M9", 108.600, 42.000], ["M9", 108.600, 50.000], ["M9", 108.600, 58.000], ["M9", 108.600, 8.000], ["M9", 108.600, 92.000], ["M9", 142.200, 100.000], ["M9", 142.200, 108.000], ["M9", 142.200, 2.220], ["M9", 142.200, 42.000], ["M9", 142.200, 50.000], ["M9", 142.200, 58.000], ["M9", 142.200, 8.000], ["M9", 142.200, 92.000], ["M9", 147.800, 100.000], ["M9", 147.800, 108.000], ["M9", 147.800, 2.220], ["M9", 147.800, 42.000], ["M9", 147.800, 50.000], ["M9", 147.800, 58.000], ["M9", 147.800, 8.000], ["M9", 147.800, 92.000], ["M9", 153.400, 100.000], ["M9", 153.400, 108.000], ["M9", 153.400, 2.220], ["M9", 153.400, 42.000], ["M9", 153.400, 50.000], ["M9", 153.400, 58.000], ["M9", 153.400, 8.000], ["M9", 153.400, 92.000], ["M9", 2.200, 100.000], ["M9", 2.200, 108.000], ["M9", 2.200, 2.220], ["M9", 2.200, 42.000], ["M9", 2.200, 50.000], ["M9", 2.200, 58.000], ["M9", 2.200, 8.000], ["M9", 2.200, 92.000], ["M9", 41.400, 100.000], ["M9", 41.400, 108.000], ["M9", 41.400, 2.251], ["M9", 41.400, 42.000], ["M9", 41.400, 50.000], ["M9", 41.400, 58.000], ["M9", 41.400, 8.000], ["M9", 41.400, 92.000], ["M9", 47.000, 100.000], ["M9", 47.000, 108.000], ["M9", 47.000, 2.220], ["M9", 47.000, 42.000], ["M9", 47.000, 50.000], ["M9", 47.000, 58.000], ["M9", 47.000, 8.000], ["M9", 47.000, 92.000], ["M9", 52.600, 100.000], ["M9", 52.600, 108.000], ["M9", 52.600, 2.220], ["M9", 52.600, 42.000], ["M9", 52.600, 50.000], ["M9", 52.600, 58.000], ["M9", 52.600, 8.000], ["M9", 52.600, 92.000], ["M9", 58.200, 100.000], ["M9", 58.200, 108.000], ["M9", 58.200, 2.251], ["M9", 58.200, 42.000], ["M9", 58.200, 50.000], ["M9", 58.200, 58.000], ["M9", 58.200, 8.000], ["M9", 58.200, 92.000], ["M9", 7.800, 100.000], ["M9", 7.800, 108.000], ["M9", 7.800, 2.220], ["M9", 7.800, 42.000], ["M9", 7.800, 50.000], ["M9", 7.800, 58.000], ["M9", 7.800, 8.000], ["M9", 7.800, 92.000], ["M9", 91.800, 100.000], ["M9", 91.800, 108.000], ["M9", 91.800, 2.251], ["M9", 91.800, 42.000], ["M9", 91.800, 50.000], ["M9", 91.800, 58.000], ["M9", 91.800, 8.000], ["M9", 91.800, 92.000], ["M9", 97.400, 100.000], ["M9", 97.400, 108.000], ["M9", 97.400, 2.220], ["M9", 97.400, 42.000], ["M9", 97.400, 50.000], ["M9", 97.400, 58.000], ["M9", 97.400, 8.000], ["M9", 97.400, 92.000]]
