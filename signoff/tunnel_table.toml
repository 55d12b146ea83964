include = "signoff/tunnel_table.limits.toml"
design = "designs/tunnel_table.json"

[files]
synth = "build/tunnel_table/synth/tunnel_table.v"
def = "build/tunnel_table/final.def"
gds = "build/tunnel_table/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tunnel_table.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tunnel_table.sdc"]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan, and the chains are stitched by location after global placement"

# The table's bench (design.json) drives the table's own ports. The lanes
# ignore action bits 119:99, so only the table's pins show their correction;
# the top's bench runs the table in place at the top's level.
