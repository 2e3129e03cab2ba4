kind = "block"
kit = "asap7"
cells = 44000                      # twice the slice estimate of 22,000

[limits]
ir_drop_pct = 0.5                  # slice share of the 2.5% per rail; the top holds 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8138                 # 1.2288 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 3.0

# Outline at 52% utilization: 5,894 um2 of cells, taps and macros on the
# routed slice need an L-shaped core of 11,335 um2, about 144.6 x 89.3 um
[[goal]]
figure = "die_area_um2"
max = 13000
