# mlse_tile: limits of the Linz-MLSE requirements for the hardened tile

kind = "block"
kit = "asap7"
# ceiling: twice the 27,000-instance estimate
cells = 54000

# 3% per rail at 1.25x peak power is 2.4% at the workload's power; the tile's share
[limits]
ir_drop_pct = 0.4

# tiles use M1 to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz on the core clock pin
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# one joint symbol per cycle at 850 MHz
[[goal]]
figure = "throughput_msym_s"
value = "bench_sym_per_kcycle * 0.85"
min = 850

# sample port to LLR port within the window depth plus 16 cycles
[[goal]]
figure = "latency_over_window_cycles"
value = "bench_latency_cycles - bench_window_depth"
max = 16

# the outline goal returns at the next RTL freeze, because the wanted-bit soft values change the tile
