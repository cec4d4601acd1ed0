# Tabor-BFU sign-off settings shared by the release and its ECOs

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

[[allow]]
what = "unread_input"
names = ["crd0_tdata", "crd1_tdata", "crd2_tdata", "crd3_tdata"]
reason = "a credit beat carries the ring in bits 4:0 and the count in bits 27:16, the rest is ignored, and rings above FUNCTIONS_PER_HOST - 1 do not exist"

[[allow]]
what = "unread_input"
names = ["reg_addr", "reg_wdata"]
reason = "registers are 32-bit words, so reg_addr bits 1:0 are ignored, and no register holds more than 9 bits, so reg_wdata bits 31:9 are ignored"

# the lock-up latch between the clk_reg and clk_pcie parts of scan chain 15
[[allow]]
what = "latch"
names = ["scan_lockup_15"]
reason = "lock-up latch on clk_reg, open while that clock is low, so that the chain's step into clk_pcie holds in shift mode"

# scan outputs in func mode show the last flop of each chain and nothing
# samples them, so the SDC gives them a nominal 100 ps outside delay
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# clock and reset pins in func mode have no port budget, only the driver and load
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# DPU bumps on a 50 um grid from the core's lower-left corner, VSS offset by
# 25 um in x, each fed on the nearest M9 strap of its rail at the bump's y
[power]
sources.VDD = [
    ["M9", 10.26, 27.16], ["M9", 10.26, 77.16], ["M9", 10.26, 127.16], ["M9", 10.26, 177.16], ["M9", 10.26, 227.16],
    ["M9", 64.26, 27.16], ["M9", 64.26, 77.16], ["M9", 64.26, 127.16], ["M9", 64.26, 177.16], ["M9", 64.26, 227.16],
    ["M9", 118.26, 27.16], ["M9", 118.26, 77.16], ["M9", 118.26, 127.16], ["M9", 118.26, 177.16], ["M9", 118.26, 227.16],
    ["M9", 161.46, 27.16], ["M9", 161.46, 77.16], ["M9", 161.46, 127.16], ["M9", 161.46, 177.16], ["M9", 161.46, 227.16],
    ["M9", 215.46, 27.16], ["M9", 215.46, 77.16], ["M9", 215.46, 127.16], ["M9", 215.46, 177.16], ["M9", 215.46, 227.16],
]
sources.VSS = [
    ["M9", 37.26, 27.16], ["M9", 37.26, 77.16], ["M9", 37.26, 127.16], ["M9", 37.26, 177.16], ["M9", 37.26, 227.16],
    ["M9", 91.26, 27.16], ["M9", 91.26, 77.16], ["M9", 91.26, 127.16], ["M9", 91.26, 177.16], ["M9", 91.26, 227.16],
    ["M9", 134.46, 27.16], ["M9", 134.46, 77.16], ["M9", 134.46, 127.16], ["M9", 134.46, 177.16], ["M9", 134.46, 227.16],
    ["M9", 188.46, 27.16], ["M9", 188.46, 77.16], ["M9", 188.46, 127.16], ["M9", 188.46, 177.16], ["M9", 188.46, 227.16],
]
