include = "signoff/rast_tile.limits.toml"
design = "designs/rast_tile.json"

[files]
synth = "build/rast_tile/synth.v"
def = "build/rast_tile/6_final.def"
gds = "build/rast_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rast_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_tile.shift.sdc"]

# Term and drain inputs come from a neighbour that holds its outputs for at
# least 40 ps after the clock, of which 30 ps go to neighbour skew, so their
# minimum input delay is 10 ps.
[[timing.port]]
name = ["term_in_*", "drain_in_*"]
modes = ["func"]
input_ns = [0.010, 0.345]
output_ns = [0.0, 0.345]

# Term and drain hops give each side half the period; the other ports
# follow the same share. Drivers and loads stand for the neighbouring tile
# or the top's boundary logic.
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow"

[power]
workload = "test=workload,seed=1"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
