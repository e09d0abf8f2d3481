# foglia_spp at Release 1.4: the register unit's orphan-half fix on Release 1.3's top
include = ["signoff/foglia_spp.limits.toml", "flow/foglia_spp/bump_sources.toml"]
design = "designs/foglia_spp_eco.json"

[vars]
slice_views = "build/pnr/spp_slice/abstract"

# The changed top, and the patched RTL's synthesis that equiv proves it against
[files]
synth = "build/synth/foglia_spp_rev1/synth.v"
def = "build/pnr/foglia_spp/results/asap7/foglia_spp/rev1/6_final.def"
gds = "build/pnr/foglia_spp/results/asap7/foglia_spp/rev1/6_final.gds"

# Release 1.3's final top is the start. The new wiring uses M2 to M4 and the
# vias V1 to V3, so V4 and every layer above are held with the base layers.
[frozen]
start = "build/pnr/foglia_spp/metal_rev1/start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "metal-only change on the released top: three spares join the register unit on M1 to M4"

# Targets of the change, on the frozen check's figures
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the eleven nets of the plan (Release 1.4 change, section "Nets and wiring")
[[goal]]
figure = "nets_rerouted"
max = 11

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
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# Review cases put back into the top, each caught by the bench run that covers it.
# The patched copy is made again after each fault is planted.
[[fault]]
patch = "tests/faults/r1_ingress_credits.patch"
build = "make eco-source"
fails = "bench:run/test=backlog"

[[fault]]
patch = "tests/faults/r3_staging_reset.patch"
build = "make eco-source"
fails = "bench:run/test=core_reset"

[[fault]]
patch = "tests/faults/r4_commit_barrier.patch"
build = "make eco-source"
fails = "bench:run/test=key_order"

[[fault]]
patch = "tests/faults/s1_quiet_requests.patch"
build = "make eco-source"
fails = "bench:run/test=key_order"

[[fault]]
patch = "tests/faults/slot_check.patch"
build = "make eco-source"
fails = "bench:run/test=key_order"

# Hand mutants of the change, planted in eco/rtl.patch
[[fault]]
patch = "tests/faults/eco14_error_dropped.patch"
build = "make eco-source"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/eco14_error_over_empty.patch"
build = "make eco-source"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/eco14_barrier_release.patch"
build = "make eco-source"
fails = "bench:run/test=registers"

[[fault]]
patch = "tests/faults/eco14_revision_zero.patch"
build = "make eco-source"
fails = "bench:run/test=registers"
