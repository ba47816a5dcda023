include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/mlse_tile/results/1_2_yosys.v"
odb = "build/mlse_tile/eco/results/6_final.odb"
gds = "build/mlse_tile/eco/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.shift.sdc"]

# the specification's tile port budgets; drivers and loads as at the top's own ports
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "smp_*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "coef*"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.76]

[[timing.port]]
name = "llr*"
output_ns = [0.0, 0.76]

[[timing.port]]
name = "ring_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# in func the core chains' ports are held to the core ports' budget, and the ring chain's to the ring's
[[timing.port]]
name = "scan_in[4]"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out[4]"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.76]
output_ns = [0.0, 0.76]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["coef[16]"]
reason = "amp bit 0 does not reach the rounded amplitude, and its port register is removed"

[[crossing]]
scheme = "synchroniser"
from = ["ring/control_request$*", "ring/status_ack$*"]
reason = "request and acknowledge of the control and status handshakes, from ring_clk into two-flop synchronizers on clk"

[[crossing]]
scheme = "synchroniser"
from = ["ring/control_ack$*", "ring/configured$*", "ring/status_request$*"]
reason = "acknowledge, configured flag and status request, from clk into two-flop synchronizers on ring_clk"

[[crossing]]
scheme = "qualified"
from = ["ring/control_hold.q*", "ring/status_hold.q*"]
reason = "control and status words, held by their handshakes while the request crosses; the capture gate opens on the synchronized request"
