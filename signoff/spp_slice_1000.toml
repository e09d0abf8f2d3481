# spp_slice partition of the 1.0 GHz grade, hardened once and placed four times
include = "signoff/spp_slice_1000.limits.toml"
design = "designs/spp_slice.json"

[files]
synth = "build/synth/spp_slice/synth.v"
def = "build/pnr/spp_slice/results/asap7/spp_slice/base/6_final.def"
gds = "build/pnr/spp_slice/results/asap7/spp_slice/base/6_final.gds"

# Port budgets: each port path is registered on both sides, and the slice keeps
# 250 ps of the 963 ps left after setup uncertainty at 1.0 ns. The earliest data at a
# functional input is the clock-to-output of the top's launching register,
# which no scan flop of the kit brings under 25 ps at FF with the early
# derate (SDFHx1, 26.8 ps); the scan inputs come from the top's ports.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "in_data*"
input_ns = [0.025, 0.713]

[[timing.port]]
name = "in_valid"
input_ns = [0.025, 0.713]

[[timing.port]]
name = "in_credit"
output_ns = [0.0, 0.713]

[[timing.port]]
name = "out_data*"
output_ns = [0.0, 0.713]

[[timing.port]]
name = "out_valid"
output_ns = [0.0, 0.713]

[[timing.port]]
name = "out_credit"
input_ns = [0.025, 0.713]

[[timing.port]]
name = "key_req_*"
input_ns = [0.025, 0.713]
output_ns = [0.0, 0.713]

[[timing.port]]
name = "key_rsp_*"
input_ns = [0.025, 0.713]

[[timing.port]]
name = "key_quiet"
output_ns = [0.0, 0.713]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 0.713]

[[timing.port]]
name = "ts_stamp*"
input_ns = [0.025, 0.713]

[[timing.port]]
name = "rst_n"
input_ns = [0.025, 0.713]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Fields of the beat and of the key entry that no slice rule reads
[[allow]]
what = "unread_input"
names = ["in_data[127]", "in_data[43]", "in_data[42]", "in_data[41]", "in_data[40]", "in_data[39]", "in_data[38]", "in_data[37]", "in_data[36]", "in_data[73]", "in_data[72]"]
reason = "only kinds 1 to 4 reach a slice, so the kind's top bit is always 0; operand bits 43:36 and memory-key bits 29:28 are defined by no event kind"

[[allow]]
what = "unread_input"
names = ["key_rsp_entry[63]", "key_rsp_entry[62]", "key_rsp_entry[61]", "key_rsp_entry[60]", "key_rsp_entry[59]", "key_rsp_entry[58]", "key_rsp_entry[57]", "key_rsp_entry[56]", "key_rsp_entry[55]", "key_rsp_entry[54]", "key_rsp_entry[53]", "key_rsp_entry[52]", "key_rsp_entry[51]", "key_rsp_entry[50]", "key_rsp_entry[49]", "key_rsp_entry[48]"]
reason = "records carry base[47:0] only, so the upper base bits of a key entry are not used by the slice"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic of its own; the reset bypass sits in the top's reset synchronizer, and the port keeps the slice's test pins complete for the chip's test hookup"

[[macro]]
name = "fakeram_256x64"

# The key banks are only in the bench, which tests the slice inside the top.
[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/spp_slice.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/spp_slice.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/spp_slice.sdc"]
vars = { SDC_MODE = "capture" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test pins held by the tester for a whole mode"

[power]
workload = "test=workload,period_ns=1.0"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Review cases put back into the slice, each caught by the bench run that covers it
[[fault]]
patch = "tests/faults/r1_egress_credits.patch"
fails = "bench:run/test=backlog,period_ns=1.0"

[[fault]]
patch = "tests/faults/r2_key_credit.patch"
fails = "bench:run/test=key_order,period_ns=1.0"

[[fault]]
patch = "tests/faults/s2_upper_qpn.patch"
fails = "bench:run/test=qpn_fault,period_ns=1.0"

[[fault]]
patch = "tests/faults/s3_fault_mark.patch"
fails = "bench:run/test=qpn_fault,period_ns=1.0"

[[fault]]
patch = "tests/faults/model_credit_span.patch"
fails = "bench:run/test=psn_window,period_ns=1.0"

[[fault]]
patch = "tests/faults/model_whole_qpn.patch"
fails = "bench:run/test=qpn_fault,period_ns=1.0"

# Mutants of the atomic length term (from Release 1.2), which the mutant draw
# did not reach: each must fail the run that was written for the rule.
[[fault]]
patch = "tests/faults/eco_length_at_most.patch"
fails = "bench:run/test=atomic_length,period_ns=1.0"

[[fault]]
patch = "tests/faults/eco_length_head_slot.patch"
fails = "bench:run/test=atomic_length,period_ns=1.0"
