# solver_tile: limits from the specification

kind = "block"
kit  = "asap7"

# twice the planned 28,000 cells
cells = 56000

[limits]
# half of the 3% static drop, the other half is the top's
ir_drop_pct = 1.5

[routing]
top_layer        = "M6"
top_supply_layer = "M8"

[power]
corner = "SS"
macro_mw.fakeram_256x64  = 2.0
macro_mw.fakeram_256x128 = 3.5

# scan shift, 100 MHz on every clock
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# functional, 850 MHz
[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.176
uncertainty_ns = [0.008, 0.035]

# one 6x6 block per 36/LANES cycles
[[goal]]
figure = "block_lane_cycles"
value  = "bench_block_cycles * bench_lanes"
max    = 36

# outline at 56% utilization, set at RTL freeze: 10,949 um2 of routed
# cells over 0.56, plus 9,129 um2 of SRAMs and the die margin
[[goal]]
figure = "die_area_um2"
max    = 28750
