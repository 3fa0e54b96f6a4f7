include = "signoff/cre.limits.toml"
design = "design.json"

[files]
synth = "build/cre/synth/cre.v"
def = "build/cre/layout/final/cre.def"
gds = "build/cre/layout/final/cre.gds"

[[mode]]
name = "func"
sdc = ["constraints/cre_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cre_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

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
reason = "both reset pins assert asynchronously and are released through a two-stage reset synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.transfer_req", "u_ring.transfer_ack", "u_ring.status_req", "u_ring.status_ack"]
reason = "request and acknowledge of the settings and status handshakes between the ring and core clocks"

[[crossing]]
scheme = "qualified"
from = ["u_ring.transfer_reg", "u_ring.transfer_data", "u_ring.status_hold"]
reason = "settings and status words stay still from request to acknowledge and are taken only once the request has been synchronized"
