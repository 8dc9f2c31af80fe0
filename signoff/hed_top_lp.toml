include = "signoff/hed_top.limits.toml"
design = "designs/hed_top_axi_resets.json"

# The tile's views come from its own flow. -D tile_views=FOLDER points them
# elsewhere, for an early check before the tile is routed.
[vars]
tile_views = "build/lp/tile/views"

[[mode]]
name = "func"
sdc = ["constraints/hed_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hed_top.shift.sdc"]

# The netlist of the RTL with both patches, and the low-power layout built from it.
[files]
synth = "build/eco2/1_synth.v"
def = "build/lp/top/6_final.def"
gds = "build/lp/top/6_final.gds"

[[macro]]
name = "hed_tile"
lef = "$tile_views/hed_tile.lef"
gds = "build/lp/tile/6_final.gds"
report = "build/signoff/hed_tile_lp/report.json"
lib = { slow = "$tile_views/hed_tile_SS.lib", typical = "$tile_views/hed_tile_TT.lib", fast = "$tile_views/hed_tile_FF.lib" }

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_2048x39"

# The kit ships no simulation model of this SRAM.
[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.v"]

# Both resets are asynchronous pins, each synchronized by two flip-flops on clk.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, synchronized on clk by hed_sync"

# Since ECO 2 the memory engine takes the core reset through two flip-flops,
# so in shift mode rst_n reaches no clock gate; axi_rst_n still reaches the
# engine's staging gates.
[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
modes = ["shift"]
reason = "test mode passes both reset pins straight to the synchronized reset nets, so that capture cycles control them"

# The AXI slave answers OKAY or SLVERR only.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "every response is OKAY (00) or SLVERR (10), so bit 0 of both responses is always zero"

# The tiles tie the two low bits of both counts, which have no clock arc in the tile's timing view.
[[crossing]]
scheme = "static"
from = ["u_tile_*.hdr_out_len", "u_tile_*.hdr_out_used"]
to = ["u_collector.hdr_out_len", "u_collector.hdr_out_used"]
reason = "bits 1:0 of hdr_out_len and hdr_out_used are tied low inside every tile, because both counts are multiples of 4"

# In functional mode scan_en is held low, so the tiles never sample their scan inputs.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "scan data is sampled only in shift mode; the functional constraints hold scan_en low and leave scan_in untimed"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan flip-flops after the floorplan and the top's four chains are stitched after the first placement; the RTL ties scan_out[35:32] low"

# Power is the mean over the workload run's window of full issue, which the
# testbench prints, so that the drop rests on the peak and not on the loading.
# Feed points on the M9 straps under each bump pad, from the bump lattice of
# the floorplan (scripts/bumps.py).
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
sources.VDD = [
  ["M9", 23.700, 19.000],
  ["M9", 23.700, 23.000],
  ["M9", 23.700, 27.000],
  ["M9", 23.700, 31.000],
  ["M9", 23.700, 119.000],
  ["M9", 23.700, 123.000],
  ["M9", 23.700, 127.000],
  ["M9", 23.700, 131.000],
  ["M9", 23.700, 219.000],
  ["M9", 23.700, 223.000],
  ["M9", 23.700, 227.000],
  ["M9", 23.700, 231.000],
  ["M9", 23.700, 319.000],
  ["M9", 23.700, 323.000],
  ["M9", 23.700, 327.000],
  ["M9", 23.700, 331.000],
  ["M9", 23.700, 419.000],
  ["M9", 23.700, 423.000],
  ["M9", 23.700, 427.000],
  ["M9", 23.700, 431.000],
  ["M9", 23.700, 519.000],
  ["M9", 23.700, 523.000],
  ["M9", 23.700, 527.000],
  ["M9", 23.700, 531.000],
  ["M9", 23.700, 619.000],
  ["M9", 23.700, 623.000],
  ["M9", 23.700, 627.000],
  ["M9", 23.700, 631.000],
  ["M9", 23.700, 719.000],
  ["M9", 23.700, 723.000],
  ["M9", 23.700, 727.000],
  ["M9", 23.700, 731.000],
  ["M9", 23.700, 819.000],
  ["M9", 23.700, 823.000],
  ["M9", 23.700, 827.000],
  ["M9", 23.700, 831.000],
  ["M9", 73.700, 69.000],
  ["M9", 73.700, 73.000],
  ["M9", 73.700, 77.000],
  ["M9", 73.700, 81.000],
  ["M9", 73.700, 169.000],
  ["M9", 73.700, 173.000],
  ["M9", 73.700, 177.000],
  ["M9", 73.700, 181.000],
  ["M9", 73.700, 269.000],
  ["M9", 73.700, 273.000],
  ["M9", 73.700, 277.000],
  ["M9", 73.700, 281.000],
  ["M9", 73.700, 369.000],
  ["M9", 73.700, 373.000],
  ["M9", 73.700, 377.000],
  ["M9", 73.700, 381.000],
  ["M9", 73.700, 469.000],
  ["M9", 73.700, 473.000],
  ["M9", 73.700, 477.000],
  ["M9", 73.700, 481.000],
  ["M9", 73.700, 569.000],
  ["M9", 73.700, 573.000],
  ["M9", 73.700, 577.000],
  ["M9", 73.700, 581.000],
  ["M9", 73.700, 669.000],
  ["M9", 73.700, 673.000],
  ["M9", 73.700, 677.000],
  ["M9", 73.700, 681.000],
  ["M9", 73.700, 769.000],
  ["M9", 73.700, 773.000],
  ["M9", 73.700, 777.000],
  ["M9", 73.700, 781.000],
  ["M9", 123.700, 19.000],
  ["M9", 123.700, 23.000],
  ["M9", 123.700, 27.000],
  ["M9", 123.700, 31.000],
  ["M9", 123.700, 119.000],
  ["M9", 123.700, 123.000],
  ["M9", 123.700, 127.000],
  ["M9", 123.700, 131.000],
  ["M9", 123.700, 219.000],
  ["M9", 123.700, 223.000],
  ["M9", 123.700, 227.000],
  ["M9", 123.700, 231.000],
  ["M9", 123.700, 319.000],
  ["M9", 123.700, 323.000],
  ["M9", 123.700, 327.000],
  ["M9", 123.700, 331.000],
  ["M9", 123.700, 419.000],
  ["M9", 123.700, 423.000],
  ["M9", 123.700, 427.000],
  ["M9", 123.700, 431.000],
  ["M9", 123.700, 519.000],
  ["M9", 123.700, 523.000],
  ["M9", 123.700, 527.000],
  ["M9", 123.700, 531.000],
  ["M9", 123.700, 619.000],
  ["M9", 123.700, 623.000],
  ["M9", 123.700, 627.000],
  ["M9", 123.700, 631.000],
  ["M9", 123.700, 719.000],
  ["M9", 123.700, 723.000],
  ["M9", 123.700, 727.000],
  ["M9", 123.700, 731.000],
  ["M9", 123.700, 819.000],
  ["M9", 123.700, 823.000],
  ["M9", 123.700, 827.000],
  ["M9", 123.700, 831.000],
]
sources.VSS = [
  ["M9", 26.300, 69.000],
  ["M9", 26.300, 73.000],
  ["M9", 26.300, 77.000],
  ["M9", 26.300, 81.000],
  ["M9", 26.300, 169.000],
  ["M9", 26.300, 173.000],
  ["M9", 26.300, 177.000],
  ["M9", 26.300, 181.000],
  ["M9", 26.300, 269.000],
  ["M9", 26.300, 273.000],
  ["M9", 26.300, 277.000],
  ["M9", 26.300, 281.000],
  ["M9", 26.300, 369.000],
  ["M9", 26.300, 373.000],
  ["M9", 26.300, 377.000],
  ["M9", 26.300, 381.000],
  ["M9", 26.300, 469.000],
  ["M9", 26.300, 473.000],
  ["M9", 26.300, 477.000],
  ["M9", 26.300, 481.000],
  ["M9", 26.300, 569.000],
  ["M9", 26.300, 573.000],
  ["M9", 26.300, 577.000],
  ["M9", 26.300, 581.000],
  ["M9", 26.300, 669.000],
  ["M9", 26.300, 673.000],
  ["M9", 26.300, 677.000],
  ["M9", 26.300, 681.000],
  ["M9", 26.300, 769.000],
  ["M9", 26.300, 773.000],
  ["M9", 26.300, 777.000],
  ["M9", 26.300, 781.000],
  ["M9", 76.300, 19.000],
  ["M9", 76.300, 23.000],
  ["M9", 76.300, 27.000],
  ["M9", 76.300, 31.000],
  ["M9", 76.300, 119.000],
  ["M9", 76.300, 123.000],
  ["M9", 76.300, 127.000],
  ["M9", 76.300, 131.000],
  ["M9", 76.300, 219.000],
  ["M9", 76.300, 223.000],
  ["M9", 76.300, 227.000],
  ["M9", 76.300, 231.000],
  ["M9", 76.300, 319.000],
  ["M9", 76.300, 323.000],
  ["M9", 76.300, 327.000],
  ["M9", 76.300, 331.000],
  ["M9", 76.300, 419.000],
  ["M9", 76.300, 423.000],
  ["M9", 76.300, 427.000],
  ["M9", 76.300, 431.000],
  ["M9", 76.300, 519.000],
  ["M9", 76.300, 523.000],
  ["M9", 76.300, 527.000],
  ["M9", 76.300, 531.000],
  ["M9", 76.300, 619.000],
  ["M9", 76.300, 623.000],
  ["M9", 76.300, 627.000],
  ["M9", 76.300, 631.000],
  ["M9", 76.300, 719.000],
  ["M9", 76.300, 723.000],
  ["M9", 76.300, 727.000],
  ["M9", 76.300, 731.000],
  ["M9", 76.300, 819.000],
  ["M9", 76.300, 823.000],
  ["M9", 76.300, 827.000],
  ["M9", 76.300, 831.000],
  ["M9", 126.300, 69.000],
  ["M9", 126.300, 73.000],
  ["M9", 126.300, 77.000],
  ["M9", 126.300, 81.000],
  ["M9", 126.300, 169.000],
  ["M9", 126.300, 173.000],
  ["M9", 126.300, 177.000],
  ["M9", 126.300, 181.000],
  ["M9", 126.300, 269.000],
  ["M9", 126.300, 273.000],
  ["M9", 126.300, 277.000],
  ["M9", 126.300, 281.000],
  ["M9", 126.300, 369.000],
  ["M9", 126.300, 373.000],
  ["M9", 126.300, 377.000],
  ["M9", 126.300, 381.000],
  ["M9", 126.300, 469.000],
  ["M9", 126.300, 473.000],
  ["M9", 126.300, 477.000],
  ["M9", 126.300, 481.000],
  ["M9", 126.300, 569.000],
  ["M9", 126.300, 573.000],
  ["M9", 126.300, 577.000],
  ["M9", 126.300, 581.000],
  ["M9", 126.300, 669.000],
  ["M9", 126.300, 673.000],
  ["M9", 126.300, 677.000],
  ["M9", 126.300, 681.000],
  ["M9", 126.300, 769.000],
  ["M9", 126.300, 773.000],
  ["M9", 126.300, 777.000],
  ["M9", 126.300, 781.000],
]

# RECOVERY TARGETS
# Derived in the run record "Power recovery" from release 1.1's sign-off figures (eco1-signoff-3): the array's
# power 10% below 125.52 mW, the top's own cells (all but the tiles and SRAMs) at 35.0 mW from 39.04 mW, and
# 28,000 routed logic cells from 32,712 with the 240 spare cells on top, and no less setup or hold slack than
# release 1.1's +4.3 and +2.5 ps.
[[goal]]
figure = "power_mw"
max = 113.0

[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 35.0

[[goal]]
figure = "placed_cells"
max = 28240

[[goal]]
figure = "setup_slack_ns"
min = 0.0043

[[goal]]
figure = "hold_slack_ns"
min = 0.0025
