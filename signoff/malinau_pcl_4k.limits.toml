# Top level of Malinau-PCL 4K: field search, shared SRAMs, result merge and eight rule slices.
kind = "block"
kit = "asap7"
cells = 44000                   # twice the 22,000-cell estimate of the 4K top's own logic

[limits]
ir_drop_pct = 1.8               # this level's share of 3% at 1.25 times peak, which is 2.4% at peak

[timing]
max_delay_ns = 0.833            # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 0.833               # 1.2 GHz, 595 Mpps of minimum frames at two cycles per lookup
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "pclk"
period_ns = 10.0                # APB at 100 MHz in every mode
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "key_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.330]         # the parser abuts
output_ns = [0.0, 0.330]

[[timing.port]]
name = "match_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.420]         # the action engine is across the die
output_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 45.0]         # test pins share the south edge with APB

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"    # every input, clocks too
load_ff = 4                     # every output

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram7_256x256 = 10.0, fakeram7_64x256 = 5.0 } # each record macro twice the 256x128 figure, each tree macro 5 mW, at 595 Mpps

[[goal]]
figure = "bench_cycles_per_lookup"
max = 2.0                       # one lookup every two cycles at peak traffic

[[goal]]
figure = "bench_first_match_cycles"
max = 22                        # key to first match without conflicts

[[goal]]
figure = "die_area_um2"
max = 210000                    # two columns and four rows of slices, 12 um channels, a spine of at most 157 um, 324.6 um wide
