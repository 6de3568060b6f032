# Carrier partition (cpr_part): limits from the specification.
kind = "block"
kit = "asap7"
cells = 56000                      # twice the planned 28,000 cells

[limits]
ir_drop_pct = 0.4                  # 0.5% at 1.25x power-virus power; the top holds the other 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.4   # estimates at full activity
macro_mw.fakeregfile_32x46 = 0.9

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888                 # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 96.12 um square, the core at 52% utilization
max = 9240
