include = "signoff/haarlem_dfe.limits.toml"
name = "haarlem_dfe-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/haarlem_dfe/$variant/1_synth.v"
odb = "build/haarlem_dfe/$variant/6_final.odb"
gds = "build/haarlem_dfe/$variant/6_final.gds"

# functional mode, and scan shift with both clocks at 25 MHz
[[mode]]
name = "func"
sdc = ["constraints/haarlem_dfe.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/haarlem_dfe.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
