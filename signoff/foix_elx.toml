include = "signoff/foix_elx.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/flow/results/ihp-sg13g2/foix_elx/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/foix_elx/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/foix_elx/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow replaces every flop by its scan twin at the floorplan and stitches the chains after placement"

# Clocks and resets have the same drivers as the data ports.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

# Test ports against the clock of their own chain.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 10

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = "ingress_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "egress_*"
modes = ["shift"]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "downlink_in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "downlink_out_*"
modes = ["shift"]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10
