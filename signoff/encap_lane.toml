include = "signoff/encap_lane.limits.toml"
design = "designs/encap_lane.json"

[files]
synth = "build/encap_lane/synth/encap_lane.v"
def = "build/encap_lane/final.def"
gds = "build/encap_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/encap_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/encap_lane.sdc"]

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
