include = "signoff/haarlem_dfe.limits.toml"
name = "haarlem_dfe-$variant"
design = "design.json"
# A large block, and its sign-off runs beside the ECO's stages: every tool's
# time-out is doubled
patience = 2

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

# Clock-domain crossings (specification, section Clocks, resets and crossings)
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.acknowledge", "u_cdc.request"]
reason = "four-phase handshake between clk_reg and clk_core, each direction through a two-stage sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.request_held"]
to = ["request_data", "cfg_threshold", "cfg_init_scale", "cfg_lambda_isqrt", "cfg_lambda_inv", "cfg_lambda", "cfg_mod"]
reason = "request data are held in the clk_reg domain while the request is up and captured on clk_core through a clock gate enabled by the synchronized request; flat synthesis names the capture registers of the handshake's request_data after the top-level fields that they drive"

[[crossing]]
scheme = "qualified"
from = ["reply_data"]
to = ["reg_rdata"]
reason = "reply data are held in the clk_core domain while the acknowledge is up and read on clk_reg only after the synchronized acknowledge; flat synthesis names the handshake's reply_data and the register file's reg_rdata registers after the top-level nets that they drive"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset asserts asynchronously and is released through the two-stage reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes = ["func"]
reason = "register-port reset asserts asynchronously and is released through the two-stage reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_reg_reset.stage2"]
modes = ["func"]
reason = "each domain's synchronized reset reaches the other domain through a plain two-stage sync_2ff, synchronized on assertion and on release, as data that gates that side's half of the handshake, and clears nothing in that domain"

# Registers that synthesis moves in the gain unit's reciprocal step: the netlist
# holds three bits of shift_i as registers beside lead, and no seed[15], because
# every reciprocal table entry has its top bit set and seed has no reset. What
# these registers feed is compared over the random runs.
[[retimed]]
registers = ["u_gain.lead", "u_gain.seed"]
reason = "Yosys moves the leading-one register across the shift-amount subtraction and ties the reciprocal seed's top bit, which every table entry sets, to a constant"
