# Carrier partition (cpr_part), 1.25 GHz grade for 40 GBd carriers: limits
# from the specification. The function, pins and outline are those of the
# 1.125 GHz grade; only the clock is faster.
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
period_ns = 0.8                    # 1.25 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"            # the 1.125 GHz grade's outline: 96.12 um square
max = 9240
