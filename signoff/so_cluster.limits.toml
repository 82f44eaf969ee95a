# so_cluster: the partition, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 50000                      # twice the planned 25,000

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

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% static drop

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 3.0

[[goal]]
figure = "bench_pack_rate_pct"     # declared dwords on out_ per cycle over 4 x LANES, resident vertices draining
min = 95

[[goal]]
figure = "die_area_um2"            # 1.3:1 core at 47% of 5,120 um2 cells and 5,618 um2 banks, plus the edge margin
max = 23200
