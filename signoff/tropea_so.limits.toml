# tropea_so: the top, with four so_cluster partitions
kind = "block"
kit = "asap7"
cells = 220000                     # twice the corrected 110,000 of the top's own (first synthesis)

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.008, 0.027]    # hold, setup

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

# Functional interfaces: one budget each, in both directions
[[timing.port]]
name = ["cl0_*", "cl1_*", "cl2_*", "cl3_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["pos_in_*", "pos_out_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.0                  # top share of the 3% static drop

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_64x256 = 2.5

[[goal]]
figure = "bench_line_rate_pct"     # AXI W beats per 100 cycles, sustained workload
min = 95

[[goal]]
figure = "bench_commit_rate_pct"   # commits per 100 cycles, small-primitive phase
min = 95

[[goal]]
figure = "die_area_um2"            # 1.6:1 holding 2 x 2 partitions of 170.1 x 131.0 um, 140 um spine, 5 um edges
max = 272000
