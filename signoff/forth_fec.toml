include = "signoff/forth_fec.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# functional and scan shift modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros of the release's memory set, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by location after placement"

# activity for power from the bench's sustained workload
[power]
workload = "test=workload"

# ring and core handshake, four-phase, idle at zero
[[crossing]]
scheme = "synchroniser"
from = ["access_req", "access_ack"]
reason = "request and acknowledge of the ring access handshake, each through a two-flop synchronizer into the other clock"

# access words held from request to acknowledge
[[crossing]]
scheme = "qualified"
from = ["access_index", "access_write", "access_wdata"]
reason = "the ring node holds the access index, direction and write data from raising access_req until the synchronized access_ack returns, and the core reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["access_rdata"]
reason = "the core holds the read data from raising access_ack until the synchronized request falls, and the ring node loads it only after the synchronized acknowledge"

# reset inputs, each into a reset synchronizer in both clocks
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each asynchronous reset is released through a two-flop reset synchronizer in core_clk and another in ring_clk"
