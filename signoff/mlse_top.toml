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
odb = "build/mlse_top/eco/results/6_final.odb"
gds = "build/mlse_top/eco/results/6_final.gds"

[[macro]]
name = "mlse_tile"
lef = "$tile_views/mlse_tile.lef"
gds = "$tile_views/mlse_tile.gds"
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
  ["M9", 19.500, 17.6], ["M9", 19.500, 20.8], ["M9", 19.500, 24.0], ["M9", 19.500, 27.2], ["M9", 19.500, 30.4],
  ["M9", 25.500, 17.6], ["M9", 25.500, 20.8], ["M9", 25.500, 24.0], ["M9", 25.500, 27.2], ["M9", 25.500, 30.4],
  ["M9", 19.500, 113.6], ["M9", 19.500, 116.8], ["M9", 19.500, 120.0], ["M9", 19.500, 123.2], ["M9", 19.500, 126.4],
  ["M9", 25.500, 113.6], ["M9", 25.500, 116.8], ["M9", 25.500, 120.0], ["M9", 25.500, 123.2], ["M9", 25.500, 126.4],
  ["M9", 19.500, 209.6], ["M9", 19.500, 212.8], ["M9", 19.500, 216.0], ["M9", 19.500, 219.2], ["M9", 19.500, 222.4],
  ["M9", 25.500, 209.6], ["M9", 25.500, 212.8], ["M9", 25.500, 216.0], ["M9", 25.500, 219.2], ["M9", 25.500, 222.4],
  ["M9", 19.500, 305.6], ["M9", 19.500, 308.8], ["M9", 19.500, 312.0], ["M9", 19.500, 315.2], ["M9", 19.500, 318.4],
  ["M9", 25.500, 305.6], ["M9", 25.500, 308.8], ["M9", 25.500, 312.0], ["M9", 25.500, 315.2], ["M9", 25.500, 318.4],
  ["M9", 19.500, 401.6], ["M9", 19.500, 404.8], ["M9", 19.500, 408.0], ["M9", 19.500, 411.2], ["M9", 19.500, 414.4],
  ["M9", 25.500, 401.6], ["M9", 25.500, 404.8], ["M9", 25.500, 408.0], ["M9", 25.500, 411.2], ["M9", 25.500, 414.4],
  ["M9", 19.500, 497.6], ["M9", 19.500, 500.8], ["M9", 19.500, 504.0], ["M9", 19.500, 507.2], ["M9", 19.500, 510.4],
  ["M9", 25.500, 497.6], ["M9", 25.500, 500.8], ["M9", 25.500, 504.0], ["M9", 25.500, 507.2], ["M9", 25.500, 510.4],
  ["M9", 19.500, 593.6], ["M9", 19.500, 596.8], ["M9", 19.500, 600.0], ["M9", 19.500, 603.2], ["M9", 19.500, 606.4],
  ["M9", 25.500, 593.6], ["M9", 25.500, 596.8], ["M9", 25.500, 600.0], ["M9", 25.500, 603.2], ["M9", 25.500, 606.4],
  ["M9", 19.500, 689.6], ["M9", 19.500, 692.8], ["M9", 19.500, 696.0], ["M9", 19.500, 699.2], ["M9", 19.500, 702.4],
  ["M9", 25.500, 689.6], ["M9", 25.500, 692.8], ["M9", 25.500, 696.0], ["M9", 25.500, 699.2], ["M9", 25.500, 702.4],
  ["M9", 67.500, 65.6], ["M9", 67.500, 68.8], ["M9", 67.500, 72.0], ["M9", 67.500, 75.2], ["M9", 67.500, 78.4],
  ["M9", 73.500, 65.6], ["M9", 73.500, 68.8], ["M9", 73.500, 72.0], ["M9", 73.500, 75.2], ["M9", 73.500, 78.4],
  ["M9", 67.500, 161.6], ["M9", 67.500, 164.8], ["M9", 67.500, 168.0], ["M9", 67.500, 171.2], ["M9", 67.500, 174.4],
  ["M9", 73.500, 161.6], ["M9", 73.500, 164.8], ["M9", 73.500, 168.0], ["M9", 73.500, 171.2], ["M9", 73.500, 174.4],
  ["M9", 67.500, 257.6], ["M9", 67.500, 260.8], ["M9", 67.500, 264.0], ["M9", 67.500, 267.2], ["M9", 67.500, 270.4],
  ["M9", 73.500, 257.6], ["M9", 73.500, 260.8], ["M9", 73.500, 264.0], ["M9", 73.500, 267.2], ["M9", 73.500, 270.4],
  ["M9", 67.500, 353.6], ["M9", 67.500, 356.8], ["M9", 67.500, 360.0], ["M9", 67.500, 363.2], ["M9", 67.500, 366.4],
  ["M9", 73.500, 353.6], ["M9", 73.500, 356.8], ["M9", 73.500, 360.0], ["M9", 73.500, 363.2], ["M9", 73.500, 366.4],
  ["M9", 67.500, 449.6], ["M9", 67.500, 452.8], ["M9", 67.500, 456.0], ["M9", 67.500, 459.2], ["M9", 67.500, 462.4],
  ["M9", 73.500, 449.6], ["M9", 73.500, 452.8], ["M9", 73.500, 456.0], ["M9", 73.500, 459.2], ["M9", 73.500, 462.4],
  ["M9", 67.500, 545.6], ["M9", 67.500, 548.8], ["M9", 67.500, 552.0], ["M9", 67.500, 555.2], ["M9", 67.500, 558.4],
  ["M9", 73.500, 545.6], ["M9", 73.500, 548.8], ["M9", 73.500, 552.0], ["M9", 73.500, 555.2], ["M9", 73.500, 558.4],
  ["M9", 67.500, 641.6], ["M9", 67.500, 644.8], ["M9", 67.500, 648.0], ["M9", 67.500, 651.2], ["M9", 67.500, 654.4],
  ["M9", 73.500, 641.6], ["M9", 73.500, 644.8], ["M9", 73.500, 648.0], ["M9", 73.500, 651.2], ["M9", 73.500, 654.4],
  ["M9", 115.500, 17.6], ["M9", 115.500, 20.8], ["M9", 115.500, 24.0], ["M9", 115.500, 27.2], ["M9", 115.500, 30.4],
  ["M9", 121.500, 17.6], ["M9", 121.500, 20.8], ["M9", 121.500, 24.0], ["M9", 121.500, 27.2], ["M9", 121.500, 30.4],
  ["M9", 115.500, 113.6], ["M9", 115.500, 116.8], ["M9", 115.500, 120.0], ["M9", 115.500, 123.2], ["M9", 115.500, 126.4],
  ["M9", 121.500, 113.6], ["M9", 121.500, 116.8], ["M9", 121.500, 120.0], ["M9", 121.500, 123.2], ["M9", 121.500, 126.4],
  ["M9", 115.500, 209.6], ["M9", 115.500, 212.8], ["M9", 115.500, 216.0], ["M9", 115.500, 219.2], ["M9", 115.500, 222.4],
  ["M9", 121.500, 209.6], ["M9", 121.500, 212.8], ["M9", 121.500, 216.0], ["M9", 121.500, 219.2], ["M9", 121.500, 222.4],
  ["M9", 115.500, 305.6], ["M9", 115.500, 308.8], ["M9", 115.500, 312.0], ["M9", 115.500, 315.2], ["M9", 115.500, 318.4],
  ["M9", 121.500, 305.6], ["M9", 121.500, 308.8], ["M9", 121.500, 312.0], ["M9", 121.500, 315.2], ["M9", 121.500, 318.4],
  ["M9", 115.500, 401.6], ["M9", 115.500, 404.8], ["M9", 115.500, 408.0], ["M9", 115.500, 411.2], ["M9", 115.500, 414.4],
  ["M9", 121.500, 401.6], ["M9", 121.500, 404.8], ["M9", 121.500, 408.0], ["M9", 121.500, 411.2], ["M9", 121.500, 414.4],
  ["M9", 115.500, 497.6], ["M9", 115.500, 500.8], ["M9", 115.500, 504.0], ["M9", 115.500, 507.2], ["M9", 115.500, 510.4],
  ["M9", 121.500, 497.6], ["M9", 121.500, 500.8], ["M9", 121.500, 504.0], ["M9", 121.500, 507.2], ["M9", 121.500, 510.4],
  ["M9", 115.500, 593.6], ["M9", 115.500, 596.8], ["M9", 115.500, 600.0], ["M9", 115.500, 603.2], ["M9", 115.500, 606.4],
  ["M9", 121.500, 593.6], ["M9", 121.500, 596.8], ["M9", 121.500, 600.0], ["M9", 121.500, 603.2], ["M9", 121.500, 606.4],
  ["M9", 115.500, 689.6], ["M9", 115.500, 692.8], ["M9", 115.500, 696.0], ["M9", 115.500, 699.2], ["M9", 115.500, 702.4],
  ["M9", 121.500, 689.6], ["M9", 121.500, 692.8], ["M9", 121.500, 696.0], ["M9", 121.500, 699.2], ["M9", 121.500, 702.4],
  ["M9", 163.500, 65.6], ["M9", 163.500, 68.8], ["M9", 163.500, 72.0], ["M9", 163.500, 75.2], ["M9", 163.500, 78.4],
  ["M9", 169.500, 65.6], ["M9", 169.500, 68.8], ["M9", 169.500, 72.0], ["M9", 169.500, 75.2], ["M9", 169.500, 78.4],
  ["M9", 163.500, 161.6], ["M9", 163.500, 164.8], ["M9", 163.500, 168.0], ["M9", 163.500, 171.2], ["M9", 163.500, 174.4],
  ["M9", 169.500, 161.6], ["M9", 169.500, 164.8], ["M9", 169.500, 168.0], ["M9", 169.500, 171.2], ["M9", 169.500, 174.4],
  ["M9", 163.500, 257.6], ["M9", 163.500, 260.8], ["M9", 163.500, 264.0], ["M9", 163.500, 267.2], ["M9", 163.500, 270.4],
  ["M9", 169.500, 257.6], ["M9", 169.500, 260.8], ["M9", 169.500, 264.0], ["M9", 169.500, 267.2], ["M9", 169.500, 270.4],
  ["M9", 163.500, 353.6], ["M9", 163.500, 356.8], ["M9", 163.500, 360.0], ["M9", 163.500, 363.2], ["M9", 163.500, 366.4],
  ["M9", 169.500, 353.6], ["M9", 169.500, 356.8], ["M9", 169.500, 360.0], ["M9", 169.500, 363.2], ["M9", 169.500, 366.4],
  ["M9", 163.500, 449.6], ["M9", 163.500, 452.8], ["M9", 163.500, 456.0], ["M9", 163.500, 459.2], ["M9", 163.500, 462.4],
  ["M9", 169.500, 449.6], ["M9", 169.500, 452.8], ["M9", 169.500, 456.0], ["M9", 169.500, 459.2], ["M9", 169.500, 462.4],
  ["M9", 163.500, 545.6], ["M9", 163.500, 548.8], ["M9", 163.500, 552.0], ["M9", 163.500, 555.2], ["M9", 163.500, 558.4],
  ["M9", 169.500, 545.6], ["M9", 169.500, 548.8], ["M9", 169.500, 552.0], ["M9", 169.500, 555.2], ["M9", 169.500, 558.4],
  ["M9", 163.500, 641.6], ["M9", 163.500, 644.8], ["M9", 163.500, 648.0], ["M9", 163.500, 651.2], ["M9", 163.500, 654.4],
  ["M9", 169.500, 641.6], ["M9", 169.500, 644.8], ["M9", 169.500, 648.0], ["M9", 169.500, 651.2], ["M9", 169.500, 654.4],
  ["M9", 211.500, 17.6], ["M9", 211.500, 20.8], ["M9", 211.500, 24.0], ["M9", 211.500, 27.2], ["M9", 211.500, 30.4],
  ["M9", 217.500, 17.6], ["M9", 217.500, 20.8], ["M9", 217.500, 24.0], ["M9", 217.500, 27.2], ["M9", 217.500, 30.4],
  ["M9", 211.500, 113.6], ["M9", 211.500, 116.8], ["M9", 211.500, 120.0], ["M9", 211.500, 123.2], ["M9", 211.500, 126.4],
  ["M9", 217.500, 113.6], ["M9", 217.500, 116.8], ["M9", 217.500, 120.0], ["M9", 217.500, 123.2], ["M9", 217.500, 126.4],
  ["M9", 211.500, 209.6], ["M9", 211.500, 212.8], ["M9", 211.500, 216.0], ["M9", 211.500, 219.2], ["M9", 211.500, 222.4],
  ["M9", 217.500, 209.6], ["M9", 217.500, 212.8], ["M9", 217.500, 216.0], ["M9", 217.500, 219.2], ["M9", 217.500, 222.4],
  ["M9", 211.500, 305.6], ["M9", 211.500, 308.8], ["M9", 211.500, 312.0], ["M9", 211.500, 315.2], ["M9", 211.500, 318.4],
  ["M9", 217.500, 305.6], ["M9", 217.500, 308.8], ["M9", 217.500, 312.0], ["M9", 217.500, 315.2], ["M9", 217.500, 318.4],
  ["M9", 211.500, 401.6], ["M9", 211.500, 404.8], ["M9", 211.500, 408.0], ["M9", 211.500, 411.2], ["M9", 211.500, 414.4],
  ["M9", 217.500, 401.6], ["M9", 217.500, 404.8], ["M9", 217.500, 408.0], ["M9", 217.500, 411.2], ["M9", 217.500, 414.4],
  ["M9", 211.500, 497.6], ["M9", 211.500, 500.8], ["M9", 211.500, 504.0], ["M9", 211.500, 507.2], ["M9", 211.500, 510.4],
  ["M9", 217.500, 497.6], ["M9", 217.500, 500.8], ["M9", 217.500, 504.0], ["M9", 217.500, 507.2], ["M9", 217.500, 510.4],
  ["M9", 211.500, 593.6], ["M9", 211.500, 596.8], ["M9", 211.500, 600.0], ["M9", 211.500, 603.2], ["M9", 211.500, 606.4],
  ["M9", 217.500, 593.6], ["M9", 217.500, 596.8], ["M9", 217.500, 600.0], ["M9", 217.500, 603.2], ["M9", 217.500, 606.4],
  ["M9", 211.500, 689.6], ["M9", 211.500, 692.8], ["M9", 211.500, 696.0], ["M9", 211.500, 699.2], ["M9", 211.500, 702.4],
  ["M9", 217.500, 689.6], ["M9", 217.500, 692.8], ["M9", 217.500, 696.0], ["M9", 217.500, 699.2], ["M9", 217.500, 702.4],
  ["M9", 259.500, 65.6], ["M9", 259.500, 68.8], ["M9", 259.500, 72.0], ["M9", 259.500, 75.2], ["M9", 259.500, 78.4],
  ["M9", 265.500, 65.6], ["M9", 265.500, 68.8], ["M9", 265.500, 72.0], ["M9", 265.500, 75.2], ["M9", 265.500, 78.4],
  ["M9", 259.500, 161.6], ["M9", 259.500, 164.8], ["M9", 259.500, 168.0], ["M9", 259.500, 171.2], ["M9", 259.500, 174.4],
  ["M9", 265.500, 161.6], ["M9", 265.500, 164.8], ["M9", 265.500, 168.0], ["M9", 265.500, 171.2], ["M9", 265.500, 174.4],
  ["M9", 259.500, 257.6], ["M9", 259.500, 260.8], ["M9", 259.500, 264.0], ["M9", 259.500, 267.2], ["M9", 259.500, 270.4],
  ["M9", 265.500, 257.6], ["M9", 265.500, 260.8], ["M9", 265.500, 264.0], ["M9", 265.500, 267.2], ["M9", 265.500, 270.4],
  ["M9", 259.500, 353.6], ["M9", 259.500, 356.8], ["M9", 259.500, 360.0], ["M9", 259.500, 363.2], ["M9", 259.500, 366.4],
  ["M9", 265.500, 353.6], ["M9", 265.500, 356.8], ["M9", 265.500, 360.0], ["M9", 265.500, 363.2], ["M9", 265.500, 366.4],
  ["M9", 259.500, 449.6], ["M9", 259.500, 452.8], ["M9", 259.500, 456.0], ["M9", 259.500, 459.2], ["M9", 259.500, 462.4],
  ["M9", 265.500, 449.6], ["M9", 265.500, 452.8], ["M9", 265.500, 456.0], ["M9", 265.500, 459.2], ["M9", 265.500, 462.4],
  ["M9", 259.500, 545.6], ["M9", 259.500, 548.8], ["M9", 259.500, 552.0], ["M9", 259.500, 555.2], ["M9", 259.500, 558.4],
  ["M9", 265.500, 545.6], ["M9", 265.500, 548.8], ["M9", 265.500, 552.0], ["M9", 265.500, 555.2], ["M9", 265.500, 558.4],
  ["M9", 259.500, 641.6], ["M9", 259.500, 644.8], ["M9", 259.500, 648.0], ["M9", 259.500, 651.2], ["M9", 259.500, 654.4],
  ["M9", 265.500, 641.6], ["M9", 265.500, 644.8], ["M9", 265.500, 648.0], ["M9", 265.500, 651.2], ["M9", 265.500, 654.4],
  ["M9", 307.500, 17.6], ["M9", 307.500, 20.8], ["M9", 307.500, 24.0], ["M9", 307.500, 27.2], ["M9", 307.500, 30.4],
  ["M9", 313.500, 17.6], ["M9", 313.500, 20.8], ["M9", 313.500, 24.0], ["M9", 313.500, 27.2], ["M9", 313.500, 30.4],
  ["M9", 307.500, 113.6], ["M9", 307.500, 116.8], ["M9", 307.500, 120.0], ["M9", 307.500, 123.2], ["M9", 307.500, 126.4],
  ["M9", 313.500, 113.6], ["M9", 313.500, 116.8], ["M9", 313.500, 120.0], ["M9", 313.500, 123.2], ["M9", 313.500, 126.4],
  ["M9", 307.500, 209.6], ["M9", 307.500, 212.8], ["M9", 307.500, 216.0], ["M9", 307.500, 219.2], ["M9", 307.500, 222.4],
  ["M9", 313.500, 209.6], ["M9", 313.500, 212.8], ["M9", 313.500, 216.0], ["M9", 313.500, 219.2], ["M9", 313.500, 222.4],
  ["M9", 307.500, 305.6], ["M9", 307.500, 308.8], ["M9", 307.500, 312.0], ["M9", 307.500, 315.2], ["M9", 307.500, 318.4],
  ["M9", 313.500, 305.6], ["M9", 313.500, 308.8], ["M9", 313.500, 312.0], ["M9", 313.500, 315.2], ["M9", 313.500, 318.4],
  ["M9", 307.500, 401.6], ["M9", 307.500, 404.8], ["M9", 307.500, 408.0], ["M9", 307.500, 411.2], ["M9", 307.500, 414.4],
  ["M9", 313.500, 401.6], ["M9", 313.500, 404.8], ["M9", 313.500, 408.0], ["M9", 313.500, 411.2], ["M9", 313.500, 414.4],
  ["M9", 307.500, 497.6], ["M9", 307.500, 500.8], ["M9", 307.500, 504.0], ["M9", 307.500, 507.2], ["M9", 307.500, 510.4],
  ["M9", 313.500, 497.6], ["M9", 313.500, 500.8], ["M9", 313.500, 504.0], ["M9", 313.500, 507.2], ["M9", 313.500, 510.4],
  ["M9", 307.500, 593.6], ["M9", 307.500, 596.8], ["M9", 307.500, 600.0], ["M9", 307.500, 603.2], ["M9", 307.500, 606.4],
  ["M9", 313.500, 593.6], ["M9", 313.500, 596.8], ["M9", 313.500, 600.0], ["M9", 313.500, 603.2], ["M9", 313.500, 606.4],
  ["M9", 307.500, 689.6], ["M9", 307.500, 692.8], ["M9", 307.500, 696.0], ["M9", 307.500, 699.2], ["M9", 307.500, 702.4],
  ["M9", 313.500, 689.6], ["M9", 313.500, 692.8], ["M9", 313.500, 696.0], ["M9", 313.500, 699.2], ["M9", 313.500, 702.4],
  ["M9", 355.500, 65.6], ["M9", 355.500, 68.8], ["M9", 355.500, 72.0], ["M9", 355.500, 75.2], ["M9", 355.500, 78.4],
  ["M9", 361.500, 65.6], ["M9", 361.500, 68.8], ["M9", 361.500, 72.0], ["M9", 361.500, 75.2], ["M9", 361.500, 78.4],
  ["M9", 355.500, 161.6], ["M9", 355.500, 164.8], ["M9", 355.500, 168.0], ["M9", 355.500, 171.2], ["M9", 355.500, 174.4],
  ["M9", 361.500, 161.6], ["M9", 361.500, 164.8], ["M9", 361.500, 168.0], ["M9", 361.500, 171.2], ["M9", 361.500, 174.4],
  ["M9", 355.500, 257.6], ["M9", 355.500, 260.8], ["M9", 355.500, 264.0], ["M9", 355.500, 267.2], ["M9", 355.500, 270.4],
  ["M9", 361.500, 257.6], ["M9", 361.500, 260.8], ["M9", 361.500, 264.0], ["M9", 361.500, 267.2], ["M9", 361.500, 270.4],
  ["M9", 355.500, 353.6], ["M9", 355.500, 356.8], ["M9", 355.500, 360.0], ["M9", 355.500, 363.2], ["M9", 355.500, 366.4],
  ["M9", 361.500, 353.6], ["M9", 361.500, 356.8], ["M9", 361.500, 360.0], ["M9", 361.500, 363.2], ["M9", 361.500, 366.4],
  ["M9", 355.500, 449.6], ["M9", 355.500, 452.8], ["M9", 355.500, 456.0], ["M9", 355.500, 459.2], ["M9", 355.500, 462.4],
  ["M9", 361.500, 449.6], ["M9", 361.500, 452.8], ["M9", 361.500, 456.0], ["M9", 361.500, 459.2], ["M9", 361.500, 462.4],
  ["M9", 355.500, 545.6], ["M9", 355.500, 548.8], ["M9", 355.500, 552.0], ["M9", 355.500, 555.2], ["M9", 355.500, 558.4],
  ["M9", 361.500, 545.6], ["M9", 361.500, 548.8], ["M9", 361.500, 552.0], ["M9", 361.500, 555.2], ["M9", 361.500, 558.4],
  ["M9", 355.500, 641.6], ["M9", 355.500, 644.8], ["M9", 355.500, 648.0], ["M9", 355.500, 651.2], ["M9", 355.500, 654.4],
  ["M9", 361.500, 641.6], ["M9", 361.500, 644.8], ["M9", 361.500, 648.0], ["M9", 361.500, 651.2], ["M9", 361.500, 654.4],
]
sources.VSS = [
  ["M9", 22.500, 65.6], ["M9", 22.500, 68.8], ["M9", 22.500, 72.0], ["M9", 22.500, 75.2], ["M9", 22.500, 78.4],
  ["M9", 28.500, 65.6], ["M9", 28.500, 68.8], ["M9", 28.500, 72.0], ["M9", 28.500, 75.2], ["M9", 28.500, 78.4],
  ["M9", 22.500, 161.6], ["M9", 22.500, 164.8], ["M9", 22.500, 168.0], ["M9", 22.500, 171.2], ["M9", 22.500, 174.4],
  ["M9", 28.500, 161.6], ["M9", 28.500, 164.8], ["M9", 28.500, 168.0], ["M9", 28.500, 171.2], ["M9", 28.500, 174.4],
  ["M9", 22.500, 257.6], ["M9", 22.500, 260.8], ["M9", 22.500, 264.0], ["M9", 22.500, 267.2], ["M9", 22.500, 270.4],
  ["M9", 28.500, 257.6], ["M9", 28.500, 260.8], ["M9", 28.500, 264.0], ["M9", 28.500, 267.2], ["M9", 28.500, 270.4],
  ["M9", 22.500, 353.6], ["M9", 22.500, 356.8], ["M9", 22.500, 360.0], ["M9", 22.500, 363.2], ["M9", 22.500, 366.4],
  ["M9", 28.500, 353.6], ["M9", 28.500, 356.8], ["M9", 28.500, 360.0], ["M9", 28.500, 363.2], ["M9", 28.500, 366.4],
  ["M9", 22.500, 449.6], ["M9", 22.500, 452.8], ["M9", 22.500, 456.0], ["M9", 22.500, 459.2], ["M9", 22.500, 462.4],
  ["M9", 28.500, 449.6], ["M9", 28.500, 452.8], ["M9", 28.500, 456.0], ["M9", 28.500, 459.2], ["M9", 28.500, 462.4],
  ["M9", 22.500, 545.6], ["M9", 22.500, 548.8], ["M9", 22.500, 552.0], ["M9", 22.500, 555.2], ["M9", 22.500, 558.4],
  ["M9", 28.500, 545.6], ["M9", 28.500, 548.8], ["M9", 28.500, 552.0], ["M9", 28.500, 555.2], ["M9", 28.500, 558.4],
  ["M9", 22.500, 641.6], ["M9", 22.500, 644.8], ["M9", 22.500, 648.0], ["M9", 22.500, 651.2], ["M9", 22.500, 654.4],
  ["M9", 28.500, 641.6], ["M9", 28.500, 644.8], ["M9", 28.500, 648.0], ["M9", 28.500, 651.2], ["M9", 28.500, 654.4],
  ["M9", 70.500, 17.6], ["M9", 70.500, 20.8], ["M9", 70.500, 24.0], ["M9", 70.500, 27.2], ["M9", 70.500, 30.4],
  ["M9", 76.500, 17.6], ["M9", 76.500, 20.8], ["M9", 76.500, 24.0], ["M9", 76.500, 27.2], ["M9", 76.500, 30.4],
  ["M9", 70.500, 113.6], ["M9", 70.500, 116.8], ["M9", 70.500, 120.0], ["M9", 70.500, 123.2], ["M9", 70.500, 126.4],
  ["M9", 76.500, 113.6], ["M9", 76.500, 116.8], ["M9", 76.500, 120.0], ["M9", 76.500, 123.2], ["M9", 76.500, 126.4],
  ["M9", 70.500, 209.6], ["M9", 70.500, 212.8], ["M9", 70.500, 216.0], ["M9", 70.500, 219.2], ["M9", 70.500, 222.4],
  ["M9", 76.500, 209.6], ["M9", 76.500, 212.8], ["M9", 76.500, 216.0], ["M9", 76.500, 219.2], ["M9", 76.500, 222.4],
  ["M9", 70.500, 305.6], ["M9", 70.500, 308.8], ["M9", 70.500, 312.0], ["M9", 70.500, 315.2], ["M9", 70.500, 318.4],
  ["M9", 76.500, 305.6], ["M9", 76.500, 308.8], ["M9", 76.500, 312.0], ["M9", 76.500, 315.2], ["M9", 76.500, 318.4],
  ["M9", 70.500, 401.6], ["M9", 70.500, 404.8], ["M9", 70.500, 408.0], ["M9", 70.500, 411.2], ["M9", 70.500, 414.4],
  ["M9", 76.500, 401.6], ["M9", 76.500, 404.8], ["M9", 76.500, 408.0], ["M9", 76.500, 411.2], ["M9", 76.500, 414.4],
  ["M9", 70.500, 497.6], ["M9", 70.500, 500.8], ["M9", 70.500, 504.0], ["M9", 70.500, 507.2], ["M9", 70.500, 510.4],
  ["M9", 76.500, 497.6], ["M9", 76.500, 500.8], ["M9", 76.500, 504.0], ["M9", 76.500, 507.2], ["M9", 76.500, 510.4],
  ["M9", 70.500, 593.6], ["M9", 70.500, 596.8], ["M9", 70.500, 600.0], ["M9", 70.500, 603.2], ["M9", 70.500, 606.4],
  ["M9", 76.500, 593.6], ["M9", 76.500, 596.8], ["M9", 76.500, 600.0], ["M9", 76.500, 603.2], ["M9", 76.500, 606.4],
  ["M9", 70.500, 689.6], ["M9", 70.500, 692.8], ["M9", 70.500, 696.0], ["M9", 70.500, 699.2], ["M9", 70.500, 702.4],
  ["M9", 76.500, 689.6], ["M9", 76.500, 692.8], ["M9", 76.500, 696.0], ["M9", 76.500, 699.2], ["M9", 76.500, 702.4],
  ["M9", 118.500, 65.6], ["M9", 118.500, 68.8], ["M9", 118.500, 72.0], ["M9", 118.500, 75.2], ["M9", 118.500, 78.4],
  ["M9", 124.500, 65.6], ["M9", 124.500, 68.8], ["M9", 124.500, 72.0], ["M9", 124.500, 75.2], ["M9", 124.500, 78.4],
  ["M9", 118.500, 161.6], ["M9", 118.500, 164.8], ["M9", 118.500, 168.0], ["M9", 118.500, 171.2], ["M9", 118.500, 174.4],
  ["M9", 124.500, 161.6], ["M9", 124.500, 164.8], ["M9", 124.500, 168.0], ["M9", 124.500, 171.2], ["M9", 124.500, 174.4],
  ["M9", 118.500, 257.6], ["M9", 118.500, 260.8], ["M9", 118.500, 264.0], ["M9", 118.500, 267.2], ["M9", 118.500, 270.4],
  ["M9", 124.500, 257.6], ["M9", 124.500, 260.8], ["M9", 124.500, 264.0], ["M9", 124.500, 267.2], ["M9", 124.500, 270.4],
  ["M9", 118.500, 353.6], ["M9", 118.500, 356.8], ["M9", 118.500, 360.0], ["M9", 118.500, 363.2], ["M9", 118.500, 366.4],
  ["M9", 124.500, 353.6], ["M9", 124.500, 356.8], ["M9", 124.500, 360.0], ["M9", 124.500, 363.2], ["M9", 124.500, 366.4],
  ["M9", 118.500, 449.6], ["M9", 118.500, 452.8], ["M9", 118.500, 456.0], ["M9", 118.500, 459.2], ["M9", 118.500, 462.4],
  ["M9", 124.500, 449.6], ["M9", 124.500, 452.8], ["M9", 124.500, 456.0], ["M9", 124.500, 459.2], ["M9", 124.500, 462.4],
  ["M9", 118.500, 545.6], ["M9", 118.500, 548.8], ["M9", 118.500, 552.0], ["M9", 118.500, 555.2], ["M9", 118.500, 558.4],
  ["M9", 124.500, 545.6], ["M9", 124.500, 548.8], ["M9", 124.500, 552.0], ["M9", 124.500, 555.2], ["M9", 124.500, 558.4],
  ["M9", 118.500, 641.6], ["M9", 118.500, 644.8], ["M9", 118.500, 648.0], ["M9", 118.500, 651.2], ["M9", 118.500, 654.4],
  ["M9", 124.500, 641.6], ["M9", 124.500, 644.8], ["M9", 124.500, 648.0], ["M9", 124.500, 651.2], ["M9", 124.500, 654.4],
  ["M9", 166.500, 17.6], ["M9", 166.500, 20.8], ["M9", 166.500, 24.0], ["M9", 166.500, 27.2], ["M9", 166.500, 30.4],
  ["M9", 172.500, 17.6], ["M9", 172.500, 20.8], ["M9", 172.500, 24.0], ["M9", 172.500, 27.2], ["M9", 172.500, 30.4],
  ["M9", 166.500, 113.6], ["M9", 166.500, 116.8], ["M9", 166.500, 120.0], ["M9", 166.500, 123.2], ["M9", 166.500, 126.4],
  ["M9", 172.500, 113.6], ["M9", 172.500, 116.8], ["M9", 172.500, 120.0], ["M9", 172.500, 123.2], ["M9", 172.500, 126.4],
  ["M9", 166.500, 209.6], ["M9", 166.500, 212.8], ["M9", 166.500, 216.0], ["M9", 166.500, 219.2], ["M9", 166.500, 222.4],
  ["M9", 172.500, 209.6], ["M9", 172.500, 212.8], ["M9", 172.500, 216.0], ["M9", 172.500, 219.2], ["M9", 172.500, 222.4],
  ["M9", 166.500, 305.6], ["M9", 166.500, 308.8], ["M9", 166.500, 312.0], ["M9", 166.500, 315.2], ["M9", 166.500, 318.4],
  ["M9", 172.500, 305.6], ["M9", 172.500, 308.8], ["M9", 172.500, 312.0], ["M9", 172.500, 315.2], ["M9", 172.500, 318.4],
  ["M9", 166.500, 401.6], ["M9", 166.500, 404.8], ["M9", 166.500, 408.0], ["M9", 166.500, 411.2], ["M9", 166.500, 414.4],
  ["M9", 172.500, 401.6], ["M9", 172.500, 404.8], ["M9", 172.500, 408.0], ["M9", 172.500, 411.2], ["M9", 172.500, 414.4],
  ["M9", 166.500, 497.6], ["M9", 166.500, 500.8], ["M9", 166.500, 504.0], ["M9", 166.500, 507.2], ["M9", 166.500, 510.4],
  ["M9", 172.500, 497.6], ["M9", 172.500, 500.8], ["M9", 172.500, 504.0], ["M9", 172.500, 507.2], ["M9", 172.500, 510.4],
  ["M9", 166.500, 593.6], ["M9", 166.500, 596.8], ["M9", 166.500, 600.0], ["M9", 166.500, 603.2], ["M9", 166.500, 606.4],
  ["M9", 172.500, 593.6], ["M9", 172.500, 596.8], ["M9", 172.500, 600.0], ["M9", 172.500, 603.2], ["M9", 172.500, 606.4],
  ["M9", 166.500, 689.6], ["M9", 166.500, 692.8], ["M9", 166.500, 696.0], ["M9", 166.500, 699.2], ["M9", 166.500, 702.4],
  ["M9", 172.500, 689.6], ["M9", 172.500, 692.8], ["M9", 172.500, 696.0], ["M9", 172.500, 699.2], ["M9", 172.500, 702.4],
  ["M9", 214.500, 65.6], ["M9", 214.500, 68.8], ["M9", 214.500, 72.0], ["M9", 214.500, 75.2], ["M9", 214.500, 78.4],
  ["M9", 220.500, 65.6], ["M9", 220.500, 68.8], ["M9", 220.500, 72.0], ["M9", 220.500, 75.2], ["M9", 220.500, 78.4],
  ["M9", 214.500, 161.6], ["M9", 214.500, 164.8], ["M9", 214.500, 168.0], ["M9", 214.500, 171.2], ["M9", 214.500, 174.4],
  ["M9", 220.500, 161.6], ["M9", 220.500, 164.8], ["M9", 220.500, 168.0], ["M9", 220.500, 171.2], ["M9", 220.500, 174.4],
  ["M9", 214.500, 257.6], ["M9", 214.500, 260.8], ["M9", 214.500, 264.0], ["M9", 214.500, 267.2], ["M9", 214.500, 270.4],
  ["M9", 220.500, 257.6], ["M9", 220.500, 260.8], ["M9", 220.500, 264.0], ["M9", 220.500, 267.2], ["M9", 220.500, 270.4],
  ["M9", 214.500, 353.6], ["M9", 214.500, 356.8], ["M9", 214.500, 360.0], ["M9", 214.500, 363.2], ["M9", 214.500, 366.4],
  ["M9", 220.500, 353.6], ["M9", 220.500, 356.8], ["M9", 220.500, 360.0], ["M9", 220.500, 363.2], ["M9", 220.500, 366.4],
  ["M9", 214.500, 449.6], ["M9", 214.500, 452.8], ["M9", 214.500, 456.0], ["M9", 214.500, 459.2], ["M9", 214.500, 462.4],
  ["M9", 220.500, 449.6], ["M9", 220.500, 452.8], ["M9", 220.500, 456.0], ["M9", 220.500, 459.2], ["M9", 220.500, 462.4],
  ["M9", 214.500, 545.6], ["M9", 214.500, 548.8], ["M9", 214.500, 552.0], ["M9", 214.500, 555.2], ["M9", 214.500, 558.4],
  ["M9", 220.500, 545.6], ["M9", 220.500, 548.8], ["M9", 220.500, 552.0], ["M9", 220.500, 555.2], ["M9", 220.500, 558.4],
  ["M9", 214.500, 641.6], ["M9", 214.500, 644.8], ["M9", 214.500, 648.0], ["M9", 214.500, 651.2], ["M9", 214.500, 654.4],
  ["M9", 220.500, 641.6], ["M9", 220.500, 644.8], ["M9", 220.500, 648.0], ["M9", 220.500, 651.2], ["M9", 220.500, 654.4],
  ["M9", 262.500, 17.6], ["M9", 262.500, 20.8], ["M9", 262.500, 24.0], ["M9", 262.500, 27.2], ["M9", 262.500, 30.4],
  ["M9", 268.500, 17.6], ["M9", 268.500, 20.8], ["M9", 268.500, 24.0], ["M9", 268.500, 27.2], ["M9", 268.500, 30.4],
  ["M9", 262.500, 113.6], ["M9", 262.500, 116.8], ["M9", 262.500, 120.0], ["M9", 262.500, 123.2], ["M9", 262.500, 126.4],
  ["M9", 268.500, 113.6], ["M9", 268.500, 116.8], ["M9", 268.500, 120.0], ["M9", 268.500, 123.2], ["M9", 268.500, 126.4],
  ["M9", 262.500, 209.6], ["M9", 262.500, 212.8], ["M9", 262.500, 216.0], ["M9", 262.500, 219.2], ["M9", 262.500, 222.4],
  ["M9", 268.500, 209.6], ["M9", 268.500, 212.8], ["M9", 268.500, 216.0], ["M9", 268.500, 219.2], ["M9", 268.500, 222.4],
  ["M9", 262.500, 305.6], ["M9", 262.500, 308.8], ["M9", 262.500, 312.0], ["M9", 262.500, 315.2], ["M9", 262.500, 318.4],
  ["M9", 268.500, 305.6], ["M9", 268.500, 308.8], ["M9", 268.500, 312.0], ["M9", 268.500, 315.2], ["M9", 268.500, 318.4],
  ["M9", 262.500, 401.6], ["M9", 262.500, 404.8], ["M9", 262.500, 408.0], ["M9", 262.500, 411.2], ["M9", 262.500, 414.4],
  ["M9", 268.500, 401.6], ["M9", 268.500, 404.8], ["M9", 268.500, 408.0], ["M9", 268.500, 411.2], ["M9", 268.500, 414.4],
  ["M9", 262.500, 497.6], ["M9", 262.500, 500.8], ["M9", 262.500, 504.0], ["M9", 262.500, 507.2], ["M9", 262.500, 510.4],
  ["M9", 268.500, 497.6], ["M9", 268.500, 500.8], ["M9", 268.500, 504.0], ["M9", 268.500, 507.2], ["M9", 268.500, 510.4],
  ["M9", 262.500, 593.6], ["M9", 262.500, 596.8], ["M9", 262.500, 600.0], ["M9", 262.500, 603.2], ["M9", 262.500, 606.4],
  ["M9", 268.500, 593.6], ["M9", 268.500, 596.8], ["M9", 268.500, 600.0], ["M9", 268.500, 603.2], ["M9", 268.500, 606.4],
  ["M9", 262.500, 689.6], ["M9", 262.500, 692.8], ["M9", 262.500, 696.0], ["M9", 262.500, 699.2], ["M9", 262.500, 702.4],
  ["M9", 268.500, 689.6], ["M9", 268.500, 692.8], ["M9", 268.500, 696.0], ["M9", 268.500, 699.2], ["M9", 268.500, 702.4],
  ["M9", 310.500, 65.6], ["M9", 310.500, 68.8], ["M9", 310.500, 72.0], ["M9", 310.500, 75.2], ["M9", 310.500, 78.4],
  ["M9", 316.500, 65.6], ["M9", 316.500, 68.8], ["M9", 316.500, 72.0], ["M9", 316.500, 75.2], ["M9", 316.500, 78.4],
  ["M9", 310.500, 161.6], ["M9", 310.500, 164.8], ["M9", 310.500, 168.0], ["M9", 310.500, 171.2], ["M9", 310.500, 174.4],
  ["M9", 316.500, 161.6], ["M9", 316.500, 164.8], ["M9", 316.500, 168.0], ["M9", 316.500, 171.2], ["M9", 316.500, 174.4],
  ["M9", 310.500, 257.6], ["M9", 310.500, 260.8], ["M9", 310.500, 264.0], ["M9", 310.500, 267.2], ["M9", 310.500, 270.4],
  ["M9", 316.500, 257.6], ["M9", 316.500, 260.8], ["M9", 316.500, 264.0], ["M9", 316.500, 267.2], ["M9", 316.500, 270.4],
  ["M9", 310.500, 353.6], ["M9", 310.500, 356.8], ["M9", 310.500, 360.0], ["M9", 310.500, 363.2], ["M9", 310.500, 366.4],
  ["M9", 316.500, 353.6], ["M9", 316.500, 356.8], ["M9", 316.500, 360.0], ["M9", 316.500, 363.2], ["M9", 316.500, 366.4],
  ["M9", 310.500, 449.6], ["M9", 310.500, 452.8], ["M9", 310.500, 456.0], ["M9", 310.500, 459.2], ["M9", 310.500, 462.4],
  ["M9", 316.500, 449.6], ["M9", 316.500, 452.8], ["M9", 316.500, 456.0], ["M9", 316.500, 459.2], ["M9", 316.500, 462.4],
  ["M9", 310.500, 545.6], ["M9", 310.500, 548.8], ["M9", 310.500, 552.0], ["M9", 310.500, 555.2], ["M9", 310.500, 558.4],
  ["M9", 316.500, 545.6], ["M9", 316.500, 548.8], ["M9", 316.500, 552.0], ["M9", 316.500, 555.2], ["M9", 316.500, 558.4],
  ["M9", 310.500, 641.6], ["M9", 310.500, 644.8], ["M9", 310.500, 648.0], ["M9", 310.500, 651.2], ["M9", 310.500, 654.4],
  ["M9", 316.500, 641.6], ["M9", 316.500, 644.8], ["M9", 316.500, 648.0], ["M9", 316.500, 651.2], ["M9", 316.500, 654.4],
  ["M9", 358.500, 17.6], ["M9", 358.500, 20.8], ["M9", 358.500, 24.0], ["M9", 358.500, 27.2], ["M9", 358.500, 30.4],
  ["M9", 364.500, 17.6], ["M9", 364.500, 20.8], ["M9", 364.500, 24.0], ["M9", 364.500, 27.2], ["M9", 364.500, 30.4],
  ["M9", 358.500, 113.6], ["M9", 358.500, 116.8], ["M9", 358.500, 120.0], ["M9", 358.500, 123.2], ["M9", 358.500, 126.4],
  ["M9", 364.500, 113.6], ["M9", 364.500, 116.8], ["M9", 364.500, 120.0], ["M9", 364.500, 123.2], ["M9", 364.500, 126.4],
  ["M9", 358.500, 209.6], ["M9", 358.500, 212.8], ["M9", 358.500, 216.0], ["M9", 358.500, 219.2], ["M9", 358.500, 222.4],
  ["M9", 364.500, 209.6], ["M9", 364.500, 212.8], ["M9", 364.500, 216.0], ["M9", 364.500, 219.2], ["M9", 364.500, 222.4],
  ["M9", 358.500, 305.6], ["M9", 358.500, 308.8], ["M9", 358.500, 312.0], ["M9", 358.500, 315.2], ["M9", 358.500, 318.4],
  ["M9", 364.500, 305.6], ["M9", 364.500, 308.8], ["M9", 364.500, 312.0], ["M9", 364.500, 315.2], ["M9", 364.500, 318.4],
  ["M9", 358.500, 401.6], ["M9", 358.500, 404.8], ["M9", 358.500, 408.0], ["M9", 358.500, 411.2], ["M9", 358.500, 414.4],
  ["M9", 364.500, 401.6], ["M9", 364.500, 404.8], ["M9", 364.500, 408.0], ["M9", 364.500, 411.2], ["M9", 364.500, 414.4],
  ["M9", 358.500, 497.6], ["M9", 358.500, 500.8], ["M9", 358.500, 504.0], ["M9", 358.500, 507.2], ["M9", 358.500, 510.4],
  ["M9", 364.500, 497.6], ["M9", 364.500, 500.8], ["M9", 364.500, 504.0], ["M9", 364.500, 507.2], ["M9", 364.500, 510.4],
  ["M9", 358.500, 593.6], ["M9", 358.500, 596.8], ["M9", 358.500, 600.0], ["M9", 358.500, 603.2], ["M9", 358.500, 606.4],
  ["M9", 364.500, 593.6], ["M9", 364.500, 596.8], ["M9", 364.500, 600.0], ["M9", 364.500, 603.2], ["M9", 364.500, 606.4],
  ["M9", 358.500, 689.6], ["M9", 358.500, 692.8], ["M9", 358.500, 696.0], ["M9", 358.500, 699.2], ["M9", 358.500, 702.4],
  ["M9", 364.500, 689.6], ["M9", 364.500, 692.8], ["M9", 364.500, 696.0], ["M9", 364.500, 699.2], ["M9", 364.500, 702.4],
]
