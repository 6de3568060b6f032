# Tracker top (cpr_top), 1.25 GHz grade for 40 GBd carriers: limits from the
# specification. The function, pins and outline are those of the 1.125 GHz
# grade; only the clock is faster. The port budgets stay in picoseconds,
# since the paths outside the block do not get faster.
kind = "block"
kit = "asap7"
cells = 24000                      # twice the planned 12,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                  # 2.5% at 1.25x power-virus power; each partition holds the other 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"            # M8 and M9 carry power only

[power]
macro_mw.fakeram7_256x32 = 0.8     # estimates at full activity
macro_mw.fakeram7_128x64 = 1.2

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8                    # 1.25 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["rp_clk"]
modes = ["func"]
period_ns = 10.0                   # register port, asynchronous to clk
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["eq_*"]                    # equalizer, north edge
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["dm_*"]                    # demapper, south edge
modes = ["func"]
output_ns = [0.0, 0.360]

[[timing.port]]
name = ["slx_*"]                   # slice phase exchange, west edge; the far block is unregistered at its port
modes = ["func"]
input_ns = [0.0, 0.578]
output_ns = [0.0, 0.578]

[[timing.port]]
name = ["rp_*"]                    # register port, east edge: half of its period each way
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]                       # scan ports, and every port in scan shift
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_symbols_per_cycle" # FIGURE symbols_per_cycle, from the sustained workload
min = 8.0

[[goal]]
figure = "bench_max_latency_cycles" # FIGURE latency_cycles, symbol in to decision out, in every run that prints it
max = 26

[[goal]]
figure = "die_area_um2"            # the 1.125 GHz grade's outline: 453.6 x 151.2 um
max = 68590
