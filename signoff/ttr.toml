include = "signoff/ttr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ttr/1_synth.v"
odb = "build/ttr/6_final.odb"
gds = "build/ttr/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["flow/constraints/ttr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ttr_shift.sdc"]

# Port budgets that the specification leaves open. s_tready returns to the
# adjacent parser and desc_ready comes from the distant forwarding stage, so
# each takes the budget of the ports it pairs with.
[[timing.port]]
name = "s_tready"
output_ns = [0.0, 0.376]

[[timing.port]]
name = "desc_ready"
input_ns = [0.0, 0.470]

# Shift keeps the functional budgets, and the tester gets 2 ns each way on
# the scan ports.
[[timing.port]]
name = "s_*"
modes = ["shift"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "desc_*"
modes = ["shift"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports carry nothing in functional operation and get half a core
# period (chain 15 half a fabric period).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# A BUFx4 drives every input, and every output drives a buffer input and
# about 20 um of wire.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan flops are swapped in and stitched during layout. Functional
# comparison holds the test pins at their functional values.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement, so the synthesised netlist has neither"

# Each reset pin asserts asynchronously and releases through its own
# two-stage synchronizer.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released by u_core_reset and u_fabric_reset"

# In shift mode test_mode bypasses the reset synchronizers.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "with test_mode high the tester drives both resets directly and holds them during shift"

# The register crossing is a four-phase handshake: req goes to the core,
# ack and core_ready come back to the fabric.
[[crossing]]
scheme = "synchroniser"
from = ["req", "ack", "core_ready"]
reason = "handshake and status levels, each through a ttr_sync two-flop synchronizer"

# The request payload is held while req is high and is copied in the core
# only after the synchronized req rises.
[[crossing]]
scheme = "qualified"
from = ["req_write", "req_address", "req_wdata", "req_data", "req_row", "req_table"]
reason = "request payload, held stable by the fabric side while req is high"

# Read data and the error flag are loaded no later than ack rises, have no
# reset, and are taken in the fabric only after the synchronized ack rises.
# A core reset that ends ack early leaves them as they were.
[[crossing]]
scheme = "qualified"
from = ["ack_rdata", "ack_error", "result_data"]
reason = "read data and error flag, held stable by the core side from the rise of ack until the next operation is taken, through a core reset too"

# Inputs that the interface leaves unread.
[[allow]]
what = "unread_input"
names = ["s_tuser[57]", "s_tuser[58]", "s_tuser[59]", "s_tuser[60]", "s_tuser[61]", "s_tuser[62]", "s_tuser[63]"]
reason = "s_tuser[63:57] are reserved and ignored by the interface"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides whether a transfer starts"
