include = "signoff/cre.limits.toml"
design = "eco/design_eco1.json"

[files]
synth = "build/eco1/synth/cre.v"
def = "build/eco1/layout/final/cre.def"
gds = "build/eco1/layout/final/cre.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/eco1/src/tb/models/fakeram_256x64.v"]

# ports that the specification gives no driver or load (clocks, resets, scan in functional mode)
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# in shift mode the tester drives every port at the shift rate, with the scan ports' budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
reason = "each reset pin is asynchronous to its clock and is sampled, at assertion and at release, by a two-stage synchronizer in its own domain, whose output alone resets the domain and gates its ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.transfer_req", "u_ring.transfer_ack", "u_ring.status_req", "u_ring.status_ack"]
reason = "request and acknowledge of the settings and status handshakes between the ring and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_reg", "u_ring.transfer_data", "u_ring.status_hold"]
reason = "settings and status words stay still from request to acknowledge and are taken only once the request has been synchronized"

# feed points: the controller's M8 straps, one of each net every 21.6 um, cross the block's M7 supply pins here
[power]
mode = "func"
sources.VDD = [
  ["M7", 4.176, 5.400], ["M7", 4.176, 27.000], ["M7", 4.176, 48.600], ["M7", 4.176, 70.200], ["M7", 4.176, 91.800],
  ["M7", 4.176, 113.400], ["M7", 4.176, 135.000], ["M7", 15.056, 5.400], ["M7", 15.056, 27.000], ["M7", 15.056, 48.600],
  ["M7", 15.056, 70.200], ["M7", 15.056, 91.800], ["M7", 15.056, 113.400], ["M7", 15.056, 135.000], ["M7", 25.936, 5.400],
  ["M7", 25.936, 27.000], ["M7", 25.936, 48.600], ["M7", 25.936, 70.200], ["M7", 25.936, 91.800], ["M7", 25.936, 113.400],
  ["M7", 25.936, 135.000], ["M7", 36.816, 5.400], ["M7", 36.816, 27.000], ["M7", 36.816, 48.600], ["M7", 36.816, 70.200],
  ["M7", 36.816, 91.800], ["M7", 36.816, 113.400], ["M7", 36.816, 135.000], ["M7", 47.696, 5.400], ["M7", 47.696, 27.000],
  ["M7", 47.696, 48.600], ["M7", 47.696, 70.200], ["M7", 47.696, 91.800], ["M7", 47.696, 113.400], ["M7", 47.696, 135.000],
  ["M7", 58.576, 5.400], ["M7", 58.576, 27.000], ["M7", 58.576, 48.600], ["M7", 58.576, 70.200], ["M7", 58.576, 91.800],
  ["M7", 58.576, 113.400], ["M7", 58.576, 135.000], ["M7", 69.456, 5.400], ["M7", 69.456, 27.000], ["M7", 69.456, 48.600],
  ["M7", 69.456, 70.200], ["M7", 69.456, 91.800], ["M7", 69.456, 113.400], ["M7", 69.456, 135.000], ["M7", 80.336, 5.400],
  ["M7", 80.336, 27.000], ["M7", 80.336, 48.600], ["M7", 80.336, 70.200], ["M7", 80.336, 91.800], ["M7", 80.336, 113.400],
  ["M7", 80.336, 135.000], ["M7", 91.216, 5.400], ["M7", 91.216, 27.000], ["M7", 91.216, 48.600], ["M7", 91.216, 70.200],
  ["M7", 91.216, 91.800], ["M7", 91.216, 113.400], ["M7", 91.216, 135.000], ["M7", 102.096, 5.400], ["M7", 102.096, 27.000],
  ["M7", 102.096, 48.600], ["M7", 102.096, 70.200], ["M7", 102.096, 91.800], ["M7", 102.096, 113.400], ["M7", 102.096, 135.000],
  ["M7", 112.976, 5.400], ["M7", 112.976, 27.000], ["M7", 112.976, 48.600], ["M7", 112.976, 70.200], ["M7", 112.976, 91.800],
  ["M7", 112.976, 113.400], ["M7", 112.976, 135.000], ["M7", 123.856, 5.400], ["M7", 123.856, 27.000], ["M7", 123.856, 48.600],
  ["M7", 123.856, 70.200], ["M7", 123.856, 91.800], ["M7", 123.856, 113.400], ["M7", 123.856, 135.000], ["M7", 134.736, 5.400],
  ["M7", 134.736, 27.000], ["M7", 134.736, 48.600], ["M7", 134.736, 70.200], ["M7", 134.736, 91.800], ["M7", 134.736, 113.400],
  ["M7", 134.736, 135.000], ["M7", 145.616, 5.400], ["M7", 145.616, 27.000], ["M7", 145.616, 48.600], ["M7", 145.616, 70.200],
  ["M7", 145.616, 91.800], ["M7", 145.616, 113.400], ["M7", 145.616, 135.000], ["M7", 156.496, 5.400], ["M7", 156.496, 27.000],
  ["M7", 156.496, 48.600], ["M7", 156.496, 70.200], ["M7", 156.496, 91.800], ["M7", 156.496, 113.400], ["M7", 156.496, 135.000],
  ["M7", 167.376, 5.400], ["M7", 167.376, 27.000], ["M7", 167.376, 48.600], ["M7", 167.376, 70.200], ["M7", 167.376, 91.800],
  ["M7", 167.376, 113.400], ["M7", 167.376, 135.000], ["M7", 178.256, 5.400], ["M7", 178.256, 27.000], ["M7", 178.256, 48.600],
  ["M7", 178.256, 70.200], ["M7", 178.256, 91.800], ["M7", 178.256, 113.400], ["M7", 178.256, 135.000], ["M7", 189.136, 5.400],
  ["M7", 189.136, 27.000], ["M7", 189.136, 48.600], ["M7", 189.136, 70.200], ["M7", 189.136, 91.800], ["M7", 189.136, 113.400],
  ["M7", 189.136, 135.000],
]
sources.VSS = [
  ["M7", 9.616, 16.200], ["M7", 9.616, 37.800], ["M7", 9.616, 59.400], ["M7", 9.616, 81.000], ["M7", 9.616, 102.600],
  ["M7", 9.616, 124.200], ["M7", 9.616, 145.800], ["M7", 20.496, 16.200], ["M7", 20.496, 37.800], ["M7", 20.496, 59.400],
  ["M7", 20.496, 81.000], ["M7", 20.496, 102.600], ["M7", 20.496, 124.200], ["M7", 20.496, 145.800], ["M7", 31.376, 16.200],
  ["M7", 31.376, 37.800], ["M7", 31.376, 59.400], ["M7", 31.376, 81.000], ["M7", 31.376, 102.600], ["M7", 31.376, 124.200],
  ["M7", 31.376, 145.800], ["M7", 42.256, 16.200], ["M7", 42.256, 37.800], ["M7", 42.256, 59.400], ["M7", 42.256, 81.000],
  ["M7", 42.256, 102.600], ["M7", 42.256, 124.200], ["M7", 42.256, 145.800], ["M7", 53.136, 16.200], ["M7", 53.136, 37.800],
  ["M7", 53.136, 59.400], ["M7", 53.136, 81.000], ["M7", 53.136, 102.600], ["M7", 53.136, 124.200], ["M7", 53.136, 145.800],
  ["M7", 64.016, 16.200], ["M7", 64.016, 37.800], ["M7", 64.016, 59.400], ["M7", 64.016, 81.000], ["M7", 64.016, 102.600],
  ["M7", 64.016, 124.200], ["M7", 64.016, 145.800], ["M7", 74.896, 16.200], ["M7", 74.896, 37.800], ["M7", 74.896, 59.400],
  ["M7", 74.896, 81.000], ["M7", 74.896, 102.600], ["M7", 74.896, 124.200], ["M7", 74.896, 145.800], ["M7", 85.776, 16.200],
  ["M7", 85.776, 37.800], ["M7", 85.776, 59.400], ["M7", 85.776, 81.000], ["M7", 85.776, 102.600], ["M7", 85.776, 124.200],
  ["M7", 85.776, 145.800], ["M7", 96.656, 16.200], ["M7", 96.656, 37.800], ["M7", 96.656, 59.400], ["M7", 96.656, 81.000],
  ["M7", 96.656, 102.600], ["M7", 96.656, 124.200], ["M7", 96.656, 145.800], ["M7", 107.536, 16.200], ["M7", 107.536, 37.800],
  ["M7", 107.536, 59.400], ["M7", 107.536, 81.000], ["M7", 107.536, 102.600], ["M7", 107.536, 124.200], ["M7", 107.536, 145.800],
  ["M7", 118.416, 16.200], ["M7", 118.416, 37.800], ["M7", 118.416, 59.400], ["M7", 118.416, 81.000], ["M7", 118.416, 102.600],
  ["M7", 118.416, 124.200], ["M7", 118.416, 145.800], ["M7", 129.296, 16.200], ["M7", 129.296, 37.800], ["M7", 129.296, 59.400],
  ["M7", 129.296, 81.000], ["M7", 129.296, 102.600], ["M7", 129.296, 124.200], ["M7", 129.296, 145.800], ["M7", 140.176, 16.200],
  ["M7", 140.176, 37.800], ["M7", 140.176, 59.400], ["M7", 140.176, 81.000], ["M7", 140.176, 102.600], ["M7", 140.176, 124.200],
  ["M7", 140.176, 145.800], ["M7", 151.056, 16.200], ["M7", 151.056, 37.800], ["M7", 151.056, 59.400], ["M7", 151.056, 81.000],
  ["M7", 151.056, 102.600], ["M7", 151.056, 124.200], ["M7", 151.056, 145.800], ["M7", 161.936, 16.200], ["M7", 161.936, 37.800],
  ["M7", 161.936, 59.400], ["M7", 161.936, 81.000], ["M7", 161.936, 102.600], ["M7", 161.936, 124.200], ["M7", 161.936, 145.800],
  ["M7", 172.816, 16.200], ["M7", 172.816, 37.800], ["M7", 172.816, 59.400], ["M7", 172.816, 81.000], ["M7", 172.816, 102.600],
  ["M7", 172.816, 124.200], ["M7", 172.816, 145.800], ["M7", 183.696, 16.200], ["M7", 183.696, 37.800], ["M7", 183.696, 59.400],
  ["M7", 183.696, 81.000], ["M7", 183.696, 102.600], ["M7", 183.696, 124.200], ["M7", 183.696, 145.800],
]

# release 1.1: the stream-free ECO on the routed 1.0 layout
[frozen]
start = "build/cre/layout/final/cre.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# written by scripts/frozen_except.py --write from the ECO's change report, and checked against it by make eco-checks
except = ["_50496_", "_50497_", "_60703_", "_60932_", "_66883_", "_66884_", "_66885_", "_66886_", "_66887_", "_66888_", "_66891_", "_66892_", "_66893_", "_66894_", "_66895_", "_66896_", "_66897_", "_66898_", "_66899_", "_66900_", "_66901_", "_66902_", "_66903_", "_66904_", "_66905_", "_66906_", "_66907_", "_66908_", "_66909_", "_66910_", "_66911_", "_66912_", "_66913_", "_66914_", "_66915_", "_66916_", "_66917_", "_66918_", "_66919_", "_66920_", "_66921_", "_66922_", "_66923_", "_66924_", "_66925_", "_66926_", "_66927_", "_66928_", "_66929_", "_66930_", "_66931_", "_66932_", "_66933_", "_66934_", "_66935_", "_66936_", "_66937_", "_66938_", "_66939_", "_66940_", "_66941_", "_66942_", "_66943_", "_66944_", "_66945_", "_66946_", "_66947_", "_66948_", "_66949_", "_66950_", "_66951_", "_66952_", "_66953_", "_66954_", "_66955_", "_66956_", "_66957_", "_66958_", "_66959_", "_66960_", "_66961_", "_66962_", "_66963_", "_66964_", "_66965_", "_66966_", "_66967_", "_66968_", "_66969_", "_66970_", "_66971_", "_66972_", "_66973_", "_66974_", "_66975_", "_66976_", "_66977_", "_66978_", "_66979_", "_66980_", "_66981_", "_66982_", "_66983_", "_66984_", "_66985_", "_66986_", "_66987_", "_66988_", "_66989_", "_66990_", "_66991_", "_66993_", "_66994_", "_66995_", "_66996_", "_67000_", "_67001_", "_67002_", "_67003_", "_67004_", "_67005_", "_67006_", "_67007_", "_67008_", "_67009_", "_67010_", "_67011_", "_67012_", "_67013_", "_67014_", "_67015_", "_67016_", "_67017_", "_67018_", "_67021_", "_67022_", "_67023_", "_67024_", "_67025_", "_67026_", "_67027_", "_67028_", "_67029_", "_67030_", "_67031_", "_67032_", "_67033_", "_67034_", "_67035_", "_67036_", "_67037_", "_67038_", "_67039_", "_67040_", "_67042_", "_67043_", "_67044_", "_67045_", "_67046_", "_67047_", "_67048_", "_67049_", "_67050_", "_67114_", "_67115_", "_67555_", "rebuffer2499", "rebuffer2686", "rebuffer2687", "rebuffer2688", "rebuffer2689", "rebuffer2690", "rebuffer2691", "rebuffer2692", "remap4477", "remap4497", "remap4498", "remap4499", "remap4629", "remap4630", "remap4695", "remap4922", "remap4923"]
reason = "the ECO removes the gates of the changed registers' old cones, which drive nothing once the registers take their new cones"

# release 1.1 goals; the bounds come from the patch's own estimate (doc/plan.rst, Functional ECO): 113 cone
# cells, 531 spares and up to a tenth of the cone again in repair buffers, no released cell moved or resized,
# and the 462 nets whose pins change, with as many again for neighbours that the router moves
[[goal]]
figure = "cells_added"
max = 656

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 924

# first read of the stripe that takes the freed stream, from T: the free by T + 26, the start 2 cycles later,
# the first read 5 cycles after the start with up to ten reads of other stripes between, 4 cycles each at PACE 16
[[goal]]
figure = "bench_free_cycles"
max = 73

[[goal]]
figure = "bench_free_low_cycles"
max = 73
