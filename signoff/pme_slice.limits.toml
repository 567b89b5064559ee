kind = "block"
kit = "asap7"
cells = 48600

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram_256x64 = 1.0
macro_mw.fakeram7_256x32 = 0.6

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Outline at the specification's B0 utilization of 55%, from B0's measured cell area: 2,785 um2
# of routed cells over 5,064 um2 of free core beside 15,804 um2 of SRAM outline, at a
# height of 175.77 um with 1.08 um core margins.
[[goal]]
figure = "die_area_um2"
max = 21500
