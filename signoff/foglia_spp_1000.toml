# foglia_spp top level of the 1.0 GHz grade, with four spp_slice partitions
include = ["signoff/foglia_spp_1000.limits.toml", "flow/foglia_spp/bump_sources.toml"]
design = "design.json"

[vars]
slice_views = "build/pnr/spp_slice/abstract"

[files]
synth = "build/synth/foglia_spp/synth.v"
def = "build/pnr/foglia_spp/results/asap7/foglia_spp/eco/6_final.def"
gds = "build/pnr/foglia_spp/results/asap7/foglia_spp/eco/6_final.gds"

# Port budgets beyond the specification's in func and capture
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "tmr_ts*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "spp_slice"
lef = "$slice_views/spp_slice.lef"
gds = "build/pnr/spp_slice/results/asap7/spp_slice/base/6_final.gds"
lib = { slow = "$slice_views/spp_slice_slow.lib", typical = "$slice_views/spp_slice_typ.lib", fast = "$slice_views/spp_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/foglia_spp.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/foglia_spp.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/foglia_spp.sdc"]
vars = { SDC_MODE = "capture" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and scan_out is tied low in the RTL"

# Test modes pass the reset pins straight to the reset nets, so the tester controls them.
[[crossing]]
scheme = "other"
from = ["rst_n", "tmr_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers and the tester drives the reset pins"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset pin, asynchronous, into the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["tmr_rst_n"]
reason = "timer reset pin, asynchronous, into the two-stage timer reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp_sync.request"]
reason = "timestamp handshake request from tmr_clk into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp_sync.acknowledge"]
reason = "timestamp handshake acknowledge from clk back into tmr_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_timer_reset_sync.stage_second"]
reason = "timer reset state into clk, which clears ts_valid"

[[crossing]]
scheme = "qualified"
from = ["u_timestamp_sync.sample*"]
reason = "timestamp sample held while the request is high and loaded into ts_now on the synchronized request edge"

[[crossing]]
scheme = "static"
from = ["scan_en", "test_mode"]
reason = "test pins held by the tester for a whole mode"

[power]
workload = "test=workload,period_ns=1.0"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Review cases put back into the top, each caught by the bench run that covers it
[[fault]]
patch = "tests/faults/r1_ingress_credits.patch"
fails = "bench:run/test=backlog,period_ns=1.0"

[[fault]]
patch = "tests/faults/r3_staging_reset.patch"
fails = "bench:run/test=core_reset,period_ns=1.0"

[[fault]]
patch = "tests/faults/r4_commit_barrier.patch"
fails = "bench:run/test=key_order,period_ns=1.0"

[[fault]]
patch = "tests/faults/s1_quiet_requests.patch"
fails = "bench:run/test=key_order,period_ns=1.0"

[[fault]]
patch = "tests/faults/slot_check.patch"
fails = "bench:run/test=key_order,period_ns=1.0"

# Hand mutants of the orphan-half term of Release 1.4, which the mutant draw
# did not reach: each must fail the registers run.
[[fault]]
patch = "tests/faults/eco14_error_dropped.patch"
fails = "bench:run/test=registers,period_ns=1.0"

[[fault]]
patch = "tests/faults/eco14_error_over_empty.patch"
fails = "bench:run/test=registers,period_ns=1.0"

[[fault]]
patch = "tests/faults/eco14_barrier_release.patch"
fails = "bench:run/test=registers,period_ns=1.0"

[[fault]]
patch = "tests/faults/eco14_revision_zero.patch"
fails = "bench:run/test=registers,period_ns=1.0"
