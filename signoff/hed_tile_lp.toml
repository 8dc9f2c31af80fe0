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
def = "build/lp/tile/6_final.def"
gds = "build/lp/tile/6_final.gds"

# Port budgets of the tile: the top owns the wire, so every port gets 640 ps outside the tile in functional mode.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.04, 0.640]
output_ns = [0.04, 0.640]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# In shift mode only the scan ports meet the tester, at half the 10 ns shift period. Every other port meets a
# register of the top, which shifts on the same clock, and keeps the functional 40 ps.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.04, 5.0]
output_ns = [0.04, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and are stitched into chains after the first placement; the RTL ties scan_out low"

# Bits 22:21 of every instruction are ignored by every opcode (specification, Instruction set).
[[allow]]
what = "unread_input"
names = ["prog_data[21]", "prog_data[22]", "prog_data[53]", "prog_data[54]", "prog_data[85]", "prog_data[86]", "prog_data[117]", "prog_data[118]", "prog_data[149]", "prog_data[150]", "prog_data[181]", "prog_data[182]", "prog_data[213]", "prog_data[214]", "prog_data[245]", "prog_data[246]"]
reason = "bits 22:21 of each of the eight instructions are ignored by every opcode"

# Both lengths are 64 bytes less a whole number of 4-byte labels (specification, Output length).
[[allow]]
what = "constant_output"
names = ["hdr_out_len[0]", "hdr_out_len[1]", "hdr_out_used[0]", "hdr_out_used[1]"]
reason = "hdr_out_len and hdr_out_used are multiples of 4, so their two low bits are always zero"

# Power is the mean over the workload run's window of full issue, which the testbench prints.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# RECOVERY TARGETS
# Derived in the run record "Power recovery" from release 1.1's sign-off figures (tile-signoff-14): power 10%
# below 9.13 mW, setup slack given for power down to 10 ps, and hold slack kept at 4.4 ps.
[[goal]]
figure = "power_mw"
max = 8.2

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.0044
