include = "signoff/cre_900_narrow.limits.toml"
design = "eco/900_narrow/design.json"

[files]
synth = "build/cre_900_narrow/synth/cre.v"
def = "build/cre_900_narrow/layout/final/cre.def"
gds = "build/cre_900_narrow/layout/final/cre.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_900_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_900_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/cre_900_narrow/src/tb/models/fakeram_256x64.v"]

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
  ["M7", 4.176, 113.400], ["M7", 4.176, 135.000], ["M7", 4.176, 156.600], ["M7", 4.176, 178.200], ["M7", 15.056, 5.400],
  ["M7", 15.056, 27.000], ["M7", 15.056, 48.600], ["M7", 15.056, 70.200], ["M7", 15.056, 91.800], ["M7", 15.056, 113.400],
  ["M7", 15.056, 135.000], ["M7", 15.056, 156.600], ["M7", 15.056, 178.200], ["M7", 25.936, 5.400], ["M7", 25.936, 27.000],
  ["M7", 25.936, 48.600], ["M7", 25.936, 70.200], ["M7", 25.936, 91.800], ["M7", 25.936, 113.400], ["M7", 25.936, 135.000],
  ["M7", 25.936, 156.600], ["M7", 25.936, 178.200], ["M7", 36.816, 5.400], ["M7", 36.816, 27.000], ["M7", 36.816, 48.600],
  ["M7", 36.816, 70.200], ["M7", 36.816, 91.800], ["M7", 36.816, 113.400], ["M7", 36.816, 135.000], ["M7", 36.816, 156.600],
  ["M7", 36.816, 178.200], ["M7", 47.696, 5.400], ["M7", 47.696, 27.000], ["M7", 47.696, 48.600], ["M7", 47.696, 70.200],
  ["M7", 47.696, 91.800], ["M7", 47.696, 113.400], ["M7", 47.696, 135.000], ["M7", 47.696, 156.600], ["M7", 47.696, 178.200],
  ["M7", 58.576, 5.400], ["M7", 58.576, 27.000], ["M7", 58.576, 48.600], ["M7", 58.576, 70.200], ["M7", 58.576, 91.800],
  ["M7", 58.576, 113.400], ["M7", 58.576, 135.000], ["M7", 58.576, 156.600], ["M7", 58.576, 178.200], ["M7", 69.456, 5.400],
  ["M7", 69.456, 27.000], ["M7", 69.456, 48.600], ["M7", 69.456, 70.200], ["M7", 69.456, 91.800], ["M7", 69.456, 113.400],
  ["M7", 69.456, 135.000], ["M7", 69.456, 156.600], ["M7", 69.456, 178.200], ["M7", 80.336, 5.400], ["M7", 80.336, 27.000],
  ["M7", 80.336, 48.600], ["M7", 80.336, 70.200], ["M7", 80.336, 91.800], ["M7", 80.336, 113.400], ["M7", 80.336, 135.000],
  ["M7", 80.336, 156.600], ["M7", 80.336, 178.200], ["M7", 91.216, 5.400], ["M7", 91.216, 27.000], ["M7", 91.216, 48.600],
  ["M7", 91.216, 70.200], ["M7", 91.216, 91.800], ["M7", 91.216, 113.400], ["M7", 91.216, 135.000], ["M7", 91.216, 156.600],
  ["M7", 91.216, 178.200], ["M7", 102.096, 5.400], ["M7", 102.096, 27.000], ["M7", 102.096, 48.600], ["M7", 102.096, 70.200],
  ["M7", 102.096, 91.800], ["M7", 102.096, 113.400], ["M7", 102.096, 135.000], ["M7", 102.096, 156.600], ["M7", 102.096, 178.200],
  ["M7", 112.976, 5.400], ["M7", 112.976, 27.000], ["M7", 112.976, 48.600], ["M7", 112.976, 70.200], ["M7", 112.976, 91.800],
  ["M7", 112.976, 113.400], ["M7", 112.976, 135.000], ["M7", 112.976, 156.600], ["M7", 112.976, 178.200], ["M7", 123.856, 5.400],
  ["M7", 123.856, 27.000], ["M7", 123.856, 48.600], ["M7", 123.856, 70.200], ["M7", 123.856, 91.800], ["M7", 123.856, 113.400],
  ["M7", 123.856, 135.000], ["M7", 123.856, 156.600], ["M7", 123.856, 178.200], ["M7", 134.736, 5.400], ["M7", 134.736, 27.000],
  ["M7", 134.736, 48.600], ["M7", 134.736, 70.200], ["M7", 134.736, 91.800], ["M7", 134.736, 113.400], ["M7", 134.736, 135.000],
  ["M7", 134.736, 156.600], ["M7", 134.736, 178.200], ["M7", 145.616, 5.400], ["M7", 145.616, 27.000], ["M7", 145.616, 48.600],
  ["M7", 145.616, 70.200], ["M7", 145.616, 91.800], ["M7", 145.616, 113.400], ["M7", 145.616, 135.000], ["M7", 145.616, 156.600],
  ["M7", 145.616, 178.200],
]
sources.VSS = [
  ["M7", 9.616, 16.200], ["M7", 9.616, 37.800], ["M7", 9.616, 59.400], ["M7", 9.616, 81.000], ["M7", 9.616, 102.600],
  ["M7", 9.616, 124.200], ["M7", 9.616, 145.800], ["M7", 9.616, 167.400], ["M7", 9.616, 189.000], ["M7", 20.496, 16.200],
  ["M7", 20.496, 37.800], ["M7", 20.496, 59.400], ["M7", 20.496, 81.000], ["M7", 20.496, 102.600], ["M7", 20.496, 124.200],
  ["M7", 20.496, 145.800], ["M7", 20.496, 167.400], ["M7", 20.496, 189.000], ["M7", 31.376, 16.200], ["M7", 31.376, 37.800],
  ["M7", 31.376, 59.400], ["M7", 31.376, 81.000], ["M7", 31.376, 102.600], ["M7", 31.376, 124.200], ["M7", 31.376, 145.800],
  ["M7", 31.376, 167.400], ["M7", 31.376, 189.000], ["M7", 42.256, 16.200], ["M7", 42.256, 37.800], ["M7", 42.256, 59.400],
  ["M7", 42.256, 81.000], ["M7", 42.256, 102.600], ["M7", 42.256, 124.200], ["M7", 42.256, 145.800], ["M7", 42.256, 167.400],
  ["M7", 42.256, 189.000], ["M7", 53.136, 16.200], ["M7", 53.136, 37.800], ["M7", 53.136, 59.400], ["M7", 53.136, 81.000],
  ["M7", 53.136, 102.600], ["M7", 53.136, 124.200], ["M7", 53.136, 145.800], ["M7", 53.136, 167.400], ["M7", 53.136, 189.000],
  ["M7", 64.016, 16.200], ["M7", 64.016, 37.800], ["M7", 64.016, 59.400], ["M7", 64.016, 81.000], ["M7", 64.016, 102.600],
  ["M7", 64.016, 124.200], ["M7", 64.016, 145.800], ["M7", 64.016, 167.400], ["M7", 64.016, 189.000], ["M7", 74.896, 16.200],
  ["M7", 74.896, 37.800], ["M7", 74.896, 59.400], ["M7", 74.896, 81.000], ["M7", 74.896, 102.600], ["M7", 74.896, 124.200],
  ["M7", 74.896, 145.800], ["M7", 74.896, 167.400], ["M7", 74.896, 189.000], ["M7", 85.776, 16.200], ["M7", 85.776, 37.800],
  ["M7", 85.776, 59.400], ["M7", 85.776, 81.000], ["M7", 85.776, 102.600], ["M7", 85.776, 124.200], ["M7", 85.776, 145.800],
  ["M7", 85.776, 167.400], ["M7", 85.776, 189.000], ["M7", 96.656, 16.200], ["M7", 96.656, 37.800], ["M7", 96.656, 59.400],
  ["M7", 96.656, 81.000], ["M7", 96.656, 102.600], ["M7", 96.656, 124.200], ["M7", 96.656, 145.800], ["M7", 96.656, 167.400],
  ["M7", 96.656, 189.000], ["M7", 107.536, 16.200], ["M7", 107.536, 37.800], ["M7", 107.536, 59.400], ["M7", 107.536, 81.000],
  ["M7", 107.536, 102.600], ["M7", 107.536, 124.200], ["M7", 107.536, 145.800], ["M7", 107.536, 167.400], ["M7", 107.536, 189.000],
  ["M7", 118.416, 16.200], ["M7", 118.416, 37.800], ["M7", 118.416, 59.400], ["M7", 118.416, 81.000], ["M7", 118.416, 102.600],
  ["M7", 118.416, 124.200], ["M7", 118.416, 145.800], ["M7", 118.416, 167.400], ["M7", 118.416, 189.000], ["M7", 129.296, 16.200],
  ["M7", 129.296, 37.800], ["M7", 129.296, 59.400], ["M7", 129.296, 81.000], ["M7", 129.296, 102.600], ["M7", 129.296, 124.200],
  ["M7", 129.296, 145.800], ["M7", 129.296, 167.400], ["M7", 129.296, 189.000], ["M7", 140.176, 16.200], ["M7", 140.176, 37.800],
  ["M7", 140.176, 59.400], ["M7", 140.176, 81.000], ["M7", 140.176, 102.600], ["M7", 140.176, 124.200], ["M7", 140.176, 145.800],
  ["M7", 140.176, 167.400], ["M7", 140.176, 189.000],
]

# release 3.1 keeps release 2.2's ports and the order of its pins along each edge, so that the
# controller's wiring keeps its order; the outline and the pins' places are the narrow slot's own
[frozen]
start = "build/cre_900_power/layout/final/cre.def"
keep = ["ports", "pin_order"]
reason = "the narrow slot turns the outline, so only the ports and their order along each edge carry over"

# release 1.1's stream-free bound, in cycles, which the grade and releases 2.1 and 3.0 keep
# first read of the stripe that takes the freed stream, from T: the free by T + 26, the start 2 cycles later,
# the first read 5 cycles after the start with up to ten reads of other stripes between, 4 cycles each at PACE 16
[[goal]]
figure = "bench_free_cycles"
max = 73

[[goal]]
figure = "bench_free_low_cycles"
max = 73
