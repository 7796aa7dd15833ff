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

# Ports that the functional limits leave out: clocks, resets and scan take the
# same driver and load as the streams
[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "rst_*"
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 30
