include = "signoff/mlse_top.limits.toml"
design = "designs/mlse_top.json"
# eight tile copies in the GDS and the flat netlist take longer than one block
patience = 3

# The routed tile's views; -D tile_views=build/top_flow/abstract reads the
# provisional ones from flow/mlse_top/tile_abstract.tcl instead.
[vars]
tile_views = "build/mlse_tile/views"

[files]
synth = "build/mlse_top/results/1_2_yosys.v"
odb = "build/mlse_top/results/6_final.odb"
gds = "build/mlse_top/results/6_final.gds"

[[macro]]
name = "mlse_tile"
lef = "$tile_views/mlse_tile.lef"
gds = "build/mlse_tile/results/6_final.gds"
lib = { slow = "$tile_views/mlse_tile.slow.lib", typical = "$tile_views/mlse_tile.typical.lib", fast = "$tile_views/mlse_tile.fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.shift.sdc"]

# Budgets that the specification leaves to the implementation: the scan ports
# in both modes, and the functional ports in shift, as the SDC sets them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.392]
output_ns = [0.0, 0.392]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name = "llr*"
modes = ["shift"]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[40]", "scan_in[41]", "scan_in[42]", "scan_out[40]", "scan_out[41]", "scan_out[42]"]
stage = "layout"
reason = "the top's flops become scan flops after synthesis and its three chains are stitched after placement; the RTL ties their scan_out low"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain and used as a synchronous reset after it"

[[crossing]]
scheme = "synchroniser"
from = ["bank.commit_request"]
reason = "commit request, from the ring domain into a two-flop synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["loader.commit_ack"]
reason = "commit acknowledge, from clk into a two-flop synchronizer of the ring domain"

[[crossing]]
scheme = "qualified"
from = ["bank.commit_hold.q*"]
reason = "coefficient set and pair held by the commit handshake while the request crosses; the core side loads them only on the synchronized request"

# Feed points under the bumps, written by flow/mlse_top/bump_sources.tcl from
# the floorplan: each 16 um pad of the 48 um array on the M9 straps of its net.
[power]
sources.VDD = [
  ["M9", 21.200, 24.0],
  ["M9", 29.200, 24.0],
  ["M9", 21.200, 120.0],
  ["M9", 29.200, 120.0],
  ["M9", 21.200, 216.0],
  ["M9", 29.200, 216.0],
  ["M9", 21.200, 312.0],
  ["M9", 29.200, 312.0],
  ["M9", 21.200, 408.0],
  ["M9", 29.200, 408.0],
  ["M9", 21.200, 504.0],
  ["M9", 29.200, 504.0],
  ["M9", 21.200, 600.0],
  ["M9", 29.200, 600.0],
  ["M9", 69.200, 72.0],
  ["M9", 77.200, 72.0],
  ["M9", 69.200, 168.0],
  ["M9", 77.200, 168.0],
  ["M9", 69.200, 264.0],
  ["M9", 77.200, 264.0],
  ["M9", 69.200, 360.0],
  ["M9", 77.200, 360.0],
  ["M9", 69.200, 456.0],
  ["M9", 77.200, 456.0],
  ["M9", 69.200, 552.0],
  ["M9", 77.200, 552.0],
  ["M9", 117.200, 24.0],
  ["M9", 125.200, 24.0],
  ["M9", 117.200, 120.0],
  ["M9", 125.200, 120.0],
  ["M9", 117.200, 216.0],
  ["M9", 125.200, 216.0],
  ["M9", 117.200, 312.0],
  ["M9", 125.200, 312.0],
  ["M9", 117.200, 408.0],
  ["M9", 125.200, 408.0],
  ["M9", 117.200, 504.0],
  ["M9", 125.200, 504.0],
  ["M9", 117.200, 600.0],
  ["M9", 125.200, 600.0],
  ["M9", 165.200, 72.0],
  ["M9", 173.200, 72.0],
  ["M9", 165.200, 168.0],
  ["M9", 173.200, 168.0],
  ["M9", 165.200, 264.0],
  ["M9", 173.200, 264.0],
  ["M9", 165.200, 360.0],
  ["M9", 173.200, 360.0],
  ["M9", 165.200, 456.0],
  ["M9", 173.200, 456.0],
  ["M9", 165.200, 552.0],
  ["M9", 173.200, 552.0],
  ["M9", 213.200, 24.0],
  ["M9", 221.200, 24.0],
  ["M9", 213.200, 120.0],
  ["M9", 221.200, 120.0],
  ["M9", 213.200, 216.0],
  ["M9", 221.200, 216.0],
  ["M9", 213.200, 312.0],
  ["M9", 221.200, 312.0],
  ["M9", 213.200, 408.0],
  ["M9", 221.200, 408.0],
  ["M9", 213.200, 504.0],
  ["M9", 221.200, 504.0],
  ["M9", 213.200, 600.0],
  ["M9", 221.200, 600.0],
  ["M9", 261.200, 72.0],
  ["M9", 269.200, 72.0],
  ["M9", 261.200, 168.0],
  ["M9", 269.200, 168.0],
  ["M9", 261.200, 264.0],
  ["M9", 269.200, 264.0],
  ["M9", 261.200, 360.0],
  ["M9", 269.200, 360.0],
  ["M9", 261.200, 456.0],
  ["M9", 269.200, 456.0],
  ["M9", 261.200, 552.0],
  ["M9", 269.200, 552.0],
  ["M9", 309.200, 24.0],
  ["M9", 317.200, 24.0],
  ["M9", 309.200, 120.0],
  ["M9", 317.200, 120.0],
  ["M9", 309.200, 216.0],
  ["M9", 317.200, 216.0],
  ["M9", 309.200, 312.0],
  ["M9", 317.200, 312.0],
  ["M9", 309.200, 408.0],
  ["M9", 317.200, 408.0],
  ["M9", 309.200, 504.0],
  ["M9", 317.200, 504.0],
  ["M9", 309.200, 600.0],
  ["M9", 317.200, 600.0],
]
sources.VSS = [
  ["M9", 17.200, 72.0],
  ["M9", 25.200, 72.0],
  ["M9", 17.200, 168.0],
  ["M9", 25.200, 168.0],
  ["M9", 17.200, 264.0],
  ["M9", 25.200, 264.0],
  ["M9", 17.200, 360.0],
  ["M9", 25.200, 360.0],
  ["M9", 17.200, 456.0],
  ["M9", 25.200, 456.0],
  ["M9", 17.200, 552.0],
  ["M9", 25.200, 552.0],
  ["M9", 65.200, 24.0],
  ["M9", 73.200, 24.0],
  ["M9", 65.200, 120.0],
  ["M9", 73.200, 120.0],
  ["M9", 65.200, 216.0],
  ["M9", 73.200, 216.0],
  ["M9", 65.200, 312.0],
  ["M9", 73.200, 312.0],
  ["M9", 65.200, 408.0],
  ["M9", 73.200, 408.0],
  ["M9", 65.200, 504.0],
  ["M9", 73.200, 504.0],
  ["M9", 65.200, 600.0],
  ["M9", 73.200, 600.0],
  ["M9", 113.200, 72.0],
  ["M9", 121.200, 72.0],
  ["M9", 113.200, 168.0],
  ["M9", 121.200, 168.0],
  ["M9", 113.200, 264.0],
  ["M9", 121.200, 264.0],
  ["M9", 113.200, 360.0],
  ["M9", 121.200, 360.0],
  ["M9", 113.200, 456.0],
  ["M9", 121.200, 456.0],
  ["M9", 113.200, 552.0],
  ["M9", 121.200, 552.0],
  ["M9", 161.200, 24.0],
  ["M9", 169.200, 24.0],
  ["M9", 161.200, 120.0],
  ["M9", 169.200, 120.0],
  ["M9", 161.200, 216.0],
  ["M9", 169.200, 216.0],
  ["M9", 161.200, 312.0],
  ["M9", 169.200, 312.0],
  ["M9", 161.200, 408.0],
  ["M9", 169.200, 408.0],
  ["M9", 161.200, 504.0],
  ["M9", 169.200, 504.0],
  ["M9", 161.200, 600.0],
  ["M9", 169.200, 600.0],
  ["M9", 209.200, 72.0],
  ["M9", 217.200, 72.0],
  ["M9", 209.200, 168.0],
  ["M9", 217.200, 168.0],
  ["M9", 209.200, 264.0],
  ["M9", 217.200, 264.0],
  ["M9", 209.200, 360.0],
  ["M9", 217.200, 360.0],
  ["M9", 209.200, 456.0],
  ["M9", 217.200, 456.0],
  ["M9", 209.200, 552.0],
  ["M9", 217.200, 552.0],
  ["M9", 257.200, 24.0],
  ["M9", 265.200, 24.0],
  ["M9", 257.200, 120.0],
  ["M9", 265.200, 120.0],
  ["M9", 257.200, 216.0],
  ["M9", 265.200, 216.0],
  ["M9", 257.200, 312.0],
  ["M9", 265.200, 312.0],
  ["M9", 257.200, 408.0],
  ["M9", 265.200, 408.0],
  ["M9", 257.200, 504.0],
  ["M9", 265.200, 504.0],
  ["M9", 257.200, 600.0],
  ["M9", 265.200, 600.0],
  ["M9", 305.200, 72.0],
  ["M9", 313.200, 72.0],
  ["M9", 305.200, 168.0],
  ["M9", 313.200, 168.0],
  ["M9", 305.200, 264.0],
  ["M9", 313.200, 264.0],
  ["M9", 305.200, 360.0],
  ["M9", 313.200, 360.0],
  ["M9", 305.200, 456.0],
  ["M9", 313.200, 456.0],
  ["M9", 305.200, 552.0],
  ["M9", 313.200, 552.0],
]
