# Foglia-SPP slice partition, 1.0 GHz grade: the specification's limits
kind = "block"
kit = "asap7"

# planned 26,000 cells; corrected after the first synthesis to about 13,000
# with the hold queue at its deepest; ceiling at twice that
cells = 26000

[limits]
# 3% per rail at 1.25x peak power is 2.4% at peak; the slice's share
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
# SRAM power for IR, each bank taken as accessed every cycle,
# the 800 MHz figure scaled with the clock
macro_mw.fakeram_256x64 = 1.875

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

# outline of the 800 MHz grade kept: 139.536 x 88.02 um
[[goal]]
figure = "die_area_um2"
min = 12270
max = 12295
