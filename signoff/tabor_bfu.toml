# Tabor-BFU sign-off configuration
include = "signoff/tabor_bfu.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/tabor_bfu.v"
def = "build/flow/results/asap7/tabor_bfu/base/6_final.def"
gds = "build/flow/results/asap7/tabor_bfu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tabor_bfu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tabor_bfu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_pcie_n", "rst_reg_n"]
reason = "reset pins, each sampled by a two-flop chain in every domain that uses it"

[[crossing]]
scheme = "synchroniser"
from = ["u_credit*.read_gray", "u_credit*.write_gray"]
reason = "Gray-coded credit FIFO pointers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_credit*.entry_ring", "u_credit*.entry_count"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr", "u_regs.held_write", "u_regs.held_wdata", "u_regs.read_hold"]
reason = "request fields and read data, held while the request or acknowledge level is high"

# inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["ing_tkeep"]
reason = "the metadata beat's length decides which ingress bytes count"

# clock and reset pins in func mode have no port budget, only the driver and load
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
