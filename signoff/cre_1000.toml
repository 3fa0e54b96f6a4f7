include = "signoff/cre_1000.limits.toml"
design = "eco/1000/design.json"

[files]
synth = "build/cre_1000/synth/cre.v"
def = "build/cre_1000/layout/final/cre.def"
gds = "build/cre_1000/layout/final/cre.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_1000_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_1000_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/cre_1000/src/tb/models/fakeram_256x64.v"]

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

# release 4.1 drops into release 1.1's place in the controller, as releases 1.2 and 2.2 do
[frozen]
start = "build/cre_800/layout/final/cre.def"
keep = ["ports", "pins", "pin_order", "outline"]

# release 2.2's stream-free figures, in cycles, which release 4.1 holds exactly, since its function is
# release 2.2's; release 1.1's bound of 73 cycles, which releases 1.2 and 2.2 keep, would let a slower one pass
[[goal]]
figure = "bench_free_cycles"
min = 54
max = 54

[[goal]]
figure = "bench_free_low_cycles"
min = 53
max = 53
