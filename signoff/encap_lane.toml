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

[[allow]]
what = "unread_input"
names = [
  "ing_meta[31]", "ing_meta[32]", "ing_meta[33]", "ing_meta[34]", "ing_meta[35]", "ing_meta[36]",
  "ing_meta[37]", "ing_meta[38]", "ing_meta[39]", "ing_meta[40]", "ing_meta[41]", "ing_meta[42]",
  "ing_meta[43]", "ing_meta[44]", "ing_meta[45]", "ing_meta[46]", "ing_meta[47]", "ing_meta[48]",
  "ing_meta[49]", "ing_meta[50]", "ing_meta[51]", "ing_meta[52]", "ing_meta[53]", "ing_meta[54]",
  "ing_meta[55]", "ing_meta[56]", "ing_meta[57]", "ing_meta[58]", "ing_meta[59]", "ing_meta[60]",
  "ing_meta[61]", "ing_meta[62]", "ing_meta[63]", "tbl_rsp_action[99]", "tbl_rsp_action[100]",
  "tbl_rsp_action[101]", "tbl_rsp_action[102]", "tbl_rsp_action[103]", "tbl_rsp_action[104]",
  "tbl_rsp_action[105]", "tbl_rsp_action[106]", "tbl_rsp_action[107]", "tbl_rsp_action[108]",
  "tbl_rsp_action[109]", "tbl_rsp_action[110]", "tbl_rsp_action[111]", "tbl_rsp_action[112]",
  "tbl_rsp_action[113]", "tbl_rsp_action[114]", "tbl_rsp_action[115]", "tbl_rsp_action[116]",
  "tbl_rsp_action[117]", "tbl_rsp_action[118]", "tbl_rsp_action[119]"
]
reason = "metadata bits 63:31 and action flag bits 23:3 are reserved and ignored (Capstan-ENCAP interface, Metadata and Action)"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan, and the chains are stitched by location after global placement"
