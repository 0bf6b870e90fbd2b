include = "signoff/lfx_tile.limits.toml"
design = "designs/lfx_tile.json"

[files]
synth = "build/lfx_tile/synth/lfx_tile.v"
def = "build/lfx_tile/9_final.def"
gds = "build/lfx_tile/lfx_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/lfx_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lfx_tile_shift.sdc"]

# The top's wires take 65% of the period, so the tile keeps 35% between its pins and its boundary flops.
# The scan ports and the clock keep the common entry.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.61295]
output_ns = [0.0, 0.61295]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.61295]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.61295]
output_ns = [0.0, 0.61295]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.61295]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.61295]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan shift at 10 ns, with the same 35% share
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after synthesis"

# The tile is tested where it stands in the top's bench, whose line buffers hold this SRAM.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]
