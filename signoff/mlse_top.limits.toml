# mlse_top: limits of the Linz-MLSE requirements for the top level

kind = "block"
kit = "asap7"
# ceiling: twice the top's own 12,000-instance estimate
cells = 24000

# 3% per rail at 1.25x peak power is 2.4% at the workload's power; the top's share
[limits]
ir_drop_pct = 2.0

# the top routes signals up to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# samples from the adjacent channelizer
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 0.410]

# LLR streams to the decoders across the die
[[timing.port]]
name = "llr*"
modes = ["func"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# one joint symbol per cycle in each of eight tiles at 850 MHz
[[goal]]
figure = "throughput_msym_s"
value = "bench_sym_per_kcycle * 0.85"
min = 6800

# sample port to LLR port within the window depth plus 16 cycles
[[goal]]
figure = "latency_over_window_cycles"
value = "bench_latency_cycles - bench_window_depth"
max = 16

# the outline goal returns at the next RTL freeze, because the wanted-bit soft values change the tile
