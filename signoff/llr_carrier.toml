include = "signoff/llr_carrier.limits.toml"
design = "designs/llr_carrier.json"

[files]
synth = "build/llr_carrier/results/asap7/llr_carrier/base/1_2_yosys.v"
odb = "build/llr_carrier/results/asap7/llr_carrier/base/6_final.odb"
gds = "build/llr_carrier/results/asap7/llr_carrier/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/llr_carrier/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/llr_carrier/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Port budgets, as constraints/llr_carrier/budgets.tcl derives them from the top floorplan
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sym_*"
modes = ["func"]
input_ns = [0.0, 0.230]
output_ns = [-0.040, 0.160]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.230]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_grant"
modes = ["func"]
input_ns = [0.0, 0.280]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "llr_*"
modes = ["func"]
output_ns = [-0.040, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.540]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "sym_ready"
modes = ["shift"]
output_ns = [-0.040, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "llr_*"
modes = ["shift"]
output_ns = [-0.040, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in unread; the flow swaps in scan flops and stitches the chains after global placement"
