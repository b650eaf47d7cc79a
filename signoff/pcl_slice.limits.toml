# Rule slice partition of Malinau-PCL, hardened once and placed four times.
kind = "block"
kit = "asap7"
cells = 50000                   # twice the 25,000-cell estimate

[limits]
ir_drop_pct = 0.6               # this level's share of 3% at 1.25 times peak, which is 2.4% at peak

[timing]

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.769               # 1.3 GHz speed grade
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.28 }  # each bank, 3 mW at 595 Mpps scaled to 650 Mpps

[[goal]]
figure = "die_area_um2"
max = 17100                     # outline at 52% starting utilization and 1.4:1, 154.1 x 110.7 um of die
