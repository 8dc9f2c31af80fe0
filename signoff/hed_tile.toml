include = "signoff/hed_tile.limits.toml"
design = "designs/hed_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/hed_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hed_tile.shift.sdc"]

[files]
synth = "build/tile/1_synth.v"
def = "build/tile/6_final.def"
gds = "build/tile/6_final.gds"

# The tile is tested where it stands, by the top's testbench, whose RTL holds the three SRAMs. The kit ships no
# simulation model of the smallest.
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# Port budgets of the tile: the top owns the wire, so every port gets 640 ps outside the tile in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.640]
output_ns = [0.04, 0.640]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and are stitched into chains after the first placement; the RTL ties scan_out low"
