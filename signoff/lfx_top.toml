include = ["signoff/lfx_top.limits.toml", "flow/lfx_top/bump_sources.toml"]
design = "design.json"

[files]
synth = "build/lfx_top/synth/lfx_top.v"
def = "build/lfx_top/9_final.def"
gds = "build/lfx_top/lfx_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfx_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfx_top_shift.sdc"]

# The power-virus run gives the peak workload. Each line buffer SRAM counts at the plan's 3 mW (Power grid and
# IR drop): its Liberty view alone gives 3.01 mW an instance on that run, and power.macro_mw would be added on
# top of it, so none is set. The SRAM has no power of its own beyond that view, so power and drop are estimates.
[power]
workload = "test=workload"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan ports are idle in functional operation and get 30% of the main clock
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2829]
output_ns = [0.0, 0.2829]

# in shift mode every port gets 30% of the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lfx_tile"
lef = "build/lfx_tile/views/lfx_tile.lef"
gds = "build/lfx_tile/lfx_tile.gds"
lib = { slow = "build/lfx_tile/views/lfx_tile_ss.lib", typical = "build/lfx_tile/views/lfx_tile_tt.lib", fast = "build/lfx_tile/views/lfx_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the AHB-Lite slave makes single transfers, so it reads neither the burst type nor the protection bits, and HTRANS[1] alone tells a transfer from IDLE and BUSY"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cross_req", "u_ahb.reset_flag_ack", "u_csr.cross_ack", "u_csr.reset_flag"]
reason = "the four-phase request and acknowledge of register access, and the main domain's reset flag with its acknowledge, each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.rst_sync_n", "u_rst_sync.stage"]
modes = ["func"]
reason = "rst_n asserts at once and releases through the main domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_csr.u_fabric_reset_sync.stage"]
modes = ["func"]
reason = "hresetn is released on hclk edges and reaches the main domain only through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cross_wdata", "u_ahb.cross_addr", "u_ahb.cross_write"]
reason = "the access's address, data and direction are held while the request is up, and the main domain loads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.cross_error", "u_csr.cross_rdata"]
reason = "the response is held while the acknowledge is up, and the fabric domain takes it only after its synchronized acknowledge"
