kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
# The SRAMs have no characterized power. The specification takes 6 mW for the
# microcode store, 4 mW for the label map and 1 mW for the QoS map. The check
# adds macro_mw, which must be above zero, to the power that the kit's
# placeholder Liberty gives each SRAM over the workload window: 3.61, 3.57 and
# 3.48 mW (top sign-off of the first release). The first two offsets bring the
# microcode store and the label map to 6 and 4 mW. The QoS map takes no offset
# and is charged its placeholder 3.48 mW, about 2.5 mW more than the
# specification's 1 mW: power and drop are judged on the safe side there.
macro_mw.fakeram7_256x256 = 2.39
macro_mw.fakeram7_2048x39 = 0.43

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.840
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.680
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "hdr_in_*"
modes = ["func"]
input_ns = [0.0, 0.336]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "hdr_out_*"
modes = ["func"]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.840]
output_ns = [0.0, 0.840]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "axi_phase"
modes = ["func"]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_throughput_gbps"
min = 800.0
