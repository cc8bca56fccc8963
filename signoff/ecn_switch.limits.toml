# Switch core top level: crossbar, queue manager, ring manager and AHB-Lite port around four slice instances.
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # ceiling: twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% static drop; each slice holds the other 1.5%

[routing]
top_layer = "Metal5"           # top signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # top grid on TopMetal1 and TopMetal2

[timing]
max_delay_ns = 8.0             # longest bound on a crossing between clk_fabric and clk_core, or on an asynchronous input

# CLOCKS
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 8.333              # 120 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 20.0               # 50 MHz AHB-Lite fabric, asynchronous to clk_core
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_core", "clk_fabric"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

# PORT BUDGETS
[[timing.port]]
name = ["rx*", "tx*"]          # MAC streams, clk_core
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["ring_status*", "irq"] # to the management CPU, clk_core
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["ahb_*"]               # AHB-Lite, clk_fabric
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["*"]                   # tester side of scan shift
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                   # on-chip neighbors
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_cycles_per_frame"     # sustained workload, all eight ports saturated
max = 10.0

[[goal]]
figure = "bench_latency_max_cycles"   # worst slice-bank pair, request register to result register, no contention
max = 9

# OUTLINE
# Fixed at RTL freeze: the L's bounding square, S = 4,248.72 um (the L itself is three quarters of it, 13.54 mm2).
[[goal]]
figure = "die_area_um2"
min = 18051500.0
max = 18051750.0
