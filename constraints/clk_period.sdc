# Functional period of clk in ps, which both levels' budgets derive from.
# Release 1.4 is the 1.25 GHz grade; release 1.3 ran at 888.8 ps.
set clk_functional_period 800.0
