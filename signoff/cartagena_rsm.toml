include = "signoff/cartagena_rsm.limits.toml"
design = "design.json"

# about 140,000 placed cells: every tool gets three times its usual time
patience = 3

[vars]
layout = "6_final"

[files]
synth = "build/cartagena_rsm/1_synth.v"
odb = "build/cartagena_rsm/$layout.odb"
gds = "build/cartagena_rsm/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after the floorplan and stitched into chains after global placement"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "a chain of the rx or ring domain ends at its scan output, which functional mode bounds by set_max_delay; it carries data only in shift"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_a_rst_n", "rx_b_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port is asynchronous and enters a two-flop synchronizer in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["ingress_*.fifo.write_gray", "ingress_*.fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["ingress_*.read_active"]
reason = "the core side's read-active level, which the rx side synchronizes before it raises tready"

[[crossing]]
scheme = "synchroniser"
from = ["ring_node.request", "registers.acknowledge"]
reason = "the four-phase ring handshake: request and acknowledge are levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ingress_*.fifo.storage"]
reason = "FIFO words are written before the write pointer that covers them, and read only once its synchronized copy shows them"

[[crossing]]
scheme = "qualified"
from = ["ring_node.address", "ring_node.write", "ring_node.write_data"]
reason = "the ring request's address and data hold still while the request is high, and the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["registers.read_data"]
reason = "read data changes only at the edge at which the acknowledge rises, and the acknowledge stays high, also through a core reset, until the ring node has loaded it on the synchronized acknowledge and lowered its request"

