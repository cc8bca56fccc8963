# Slice partition: the switch slice, hardened once and placed four times in the top.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the planned 16,000 cells of one slice

[limits]
ir_drop_pct = 1.5              # the slice's share of the 3% static drop; the top holds the other 1.5%

[routing]
top_layer = "Metal5"           # slice signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # slice grid on Metal5 and TopMetal1

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333              # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# OUTLINE
# Fixed at RTL freeze: 1,100.00 x 1,693.44 um, the core at 53% utilization from the frozen RTL's synthesis.
[[goal]]
figure = "die_area_um2"
min = 1862700.0
max = 1862900.0
