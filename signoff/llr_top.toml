include = "signoff/llr_top.limits.toml"
design = "designs/llr_top.json"
patience = 4                   # four partitions and the top, read flat by the decks

# The flow's work folder; -D top_work=... judges another build of the same design
[vars]
top_work = "build/llr_top"

[files]
synth = "$top_work/results/asap7/llr_top/base/1_2_yosys.v"
odb = "$top_work/results/asap7/llr_top/base/6_final.odb"
gds = "$top_work/results/asap7/llr_top/base/6_final.gds"

[[mode]]                       # function; scan shift and the reset bypass held off
name = "func"
sdc = ["constraints/llr_top/func.sdc"]

[[mode]]                       # scan shift at 100 MHz; the reset bypass held on, scan_en free and timed
name = "shift"
sdc = ["constraints/llr_top/shift.sdc"]

[[macro]]                      # window buffer banks, typical view only
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]                      # window memory halves inside each partition
name = "fakeram_256x64"

[[macro]]                      # the carrier partition, placed four times from the abstract of its layout
name = "llr_carrier"
lef = "$top_work/carrier/llr_carrier.lef"
gds = "build/llr_carrier/results/asap7/llr_carrier/base/6_final.gds"
report = "build/signoff/llr_carrier/report.json"
lib = { slow = "$top_work/carrier/llr_carrier_slow.lib", typical = "$top_work/carrier/llr_carrier_typ.lib", fast = "$top_work/carrier/llr_carrier_fast.lib" }

[[timing.port]]                # scan ports in function mode, where case analysis holds them still
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_ns = [0.0, 0.360]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]                # asynchronous reset, bounded by set_max_delay into u_reset_sync
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]                   # test modes first: test_mode bypasses the synchronizer
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan modes test_mode passes rst_n around u_reset_sync, and the tester drives it in step with clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous to clk and enters only the two-flop synchronizer u_reset_sync"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains 0 to 3 are stitched after global placement, and each partition's chains inside its own layout"

[[allow]]                      # interface.rst, East edge: bits 255:240 are tied to 0 and have no register
what = "constant_output"
names = [
         "harq_out_tdata[240]", "harq_out_tdata[241]", "harq_out_tdata[242]", "harq_out_tdata[243]",
         "harq_out_tdata[244]", "harq_out_tdata[245]", "harq_out_tdata[246]", "harq_out_tdata[247]",
         "harq_out_tdata[248]", "harq_out_tdata[249]", "harq_out_tdata[250]", "harq_out_tdata[251]",
         "harq_out_tdata[252]", "harq_out_tdata[253]", "harq_out_tdata[254]", "harq_out_tdata[255]"]
reason = "harq_out_tdata carries 48 LLRs of 5 bits in bits 239:0; the specification ties bits 255:240 to 0"

[[allow]]                      # interface.rst, East edge and Stored beats
what = "unread_input"
names = [
         "harq_in_tdata[240]", "harq_in_tdata[241]", "harq_in_tdata[242]", "harq_in_tdata[243]",
         "harq_in_tdata[244]", "harq_in_tdata[245]", "harq_in_tdata[246]", "harq_in_tdata[247]",
         "harq_in_tdata[248]", "harq_in_tdata[249]", "harq_in_tdata[250]", "harq_in_tdata[251]",
         "harq_in_tdata[252]", "harq_in_tdata[253]", "harq_in_tdata[254]", "harq_in_tdata[255]"]
reason = "a stored beat holds 48 soft bits in bits 239:0, so bits 255:240 are not read"

# Planted faults of the bank swap and the combiner
[[fault]]
patch = "tests/cases/faults/grant_without_request.patch"
fails = "bench:run/test=protocol"

[[fault]]
patch = "tests/cases/faults/harq_in_ready_stuck.patch"
fails = "bench:run/test=protocol"

[[fault]]                      # bench bound one below the 5 stored beats that the top holds
patch = "tests/cases/faults/stored_bound_four.patch"
fails = "bench:run/test=protocol"

[[fault]]
patch = "tests/cases/faults/drain_descending.patch"
fails = "bench:run/test=protocol"

[[fault]]
patch = "tests/cases/faults/stored_match_carrier.patch"
fails = "bench:run/test=protocol"

[[fault]]                      # test=protocol passes, since the bench cannot see cfg_grant
patch = "tests/cases/faults/swap_ignores_grant.patch"
fails = "bench:run/test=stall"

[[fault]]                      # test=protocol passes, since the bench cannot see cfg_grant
patch = "tests/cases/faults/slot_at_first_beat.patch"
fails = "bench:run/test=stall"
