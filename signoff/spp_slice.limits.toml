# Foglia-SPP slice partition: the specification's limits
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
# SRAM power for IR, each bank taken as accessed every cycle
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# outline fixed at RTL freeze: 139.536 x 88.02 um, a 1.6:1 core at 53%
[[goal]]
figure = "die_area_um2"
min = 12270
max = 12295
