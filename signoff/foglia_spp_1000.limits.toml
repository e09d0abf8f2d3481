# Foglia-SPP top level, 1.0 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own; ceiling at twice that
cells = 32000

[limits]
# 3% per rail at 1.25x peak power is 2.4% at peak; the top's share, bumps to slice pins
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# SRAM power for IR, each bank taken as accessed every cycle,
# the 800 MHz figure scaled with the clock
macro_mw.fakeram_256x128 = 3.25

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "tmr_clk"
modes = ["func", "capture"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "tmr_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# ingress: header parser, adjacent; its delay does not shrink with this clock
[[timing.port]]
name = "in_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# egress: DMA scheduler, across the die
[[timing.port]]
name = "out_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# one event per cycle overall, on the peak workload
[[goal]]
figure = "bench_events_per_kcycle"
min = 1000

# one event per two cycles into a single slice
[[goal]]
figure = "bench_slice_events_per_kcycle"
min = 500

# die of the 800 MHz grade kept: 302.928 x 270.54 um around the 2x2 slice array
[[goal]]
figure = "die_area_um2"
max = 81960
