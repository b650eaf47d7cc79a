include = ["signoff/pcl_slice.limits.toml", "signoff/pcl_slice_sources.toml"]
design = "designs/pcl_slice.json"
# Power and drop are judged over the peak traffic of the workload run, not its table loading.
power.from_ns = "traffic_start_ns"
power.to_ns = "traffic_end_ns"

[files]
synth = "build/pcl_slice/synth/synth.v"
def = "build/pcl_slice/final/final.def"
gds = "build/pcl_slice/final/pcl_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcl_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcl_slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pcl_slice_bist.sdc"]

[[timing.port]]
name = "hit_ready"
input_ns = [0.0, 0.260]         # from a merge register in the top

[[timing.port]]
name = "mbist_*"
input_ns = [0.0, 0.400]         # mbist_en and mbist_inject from control registers in the top
output_ns = [0.0, 0.430]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.350]         # the synchronised reset through its tree across the die

[[timing.port]]
name = "dsp_*"
input_ns = [0.0, 0.380]         # record registers, five-input AND and the spine
output_ns = [0.0, 0.500]

[[timing.port]]
name = "tw_valid"
input_ns = [0.0, 0.360]

[[timing.port]]
name = "tw_*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "hit_valid"
output_ns = [0.0, 0.470]        # registered in the top at edge 19

[[timing.port]]
name = "hit_*"
output_ns = [0.0, 0.360]

[[timing.port]]
name = "stat_extra"
output_ns = [0.0, 0.470]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_pct = [0.0, 45.0]         # the tester's share of the shift clock

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0.0, 20.0]         # nothing samples the chains outside scan shift
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv", "sim/pcl_fakeram_model.sv"]

# The slice is tested where it stands, in the top's bench, which holds the top's memories too.
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv", "sim/pcl_fakeram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv", "sim/pcl_fakeram_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into two chains after the clock tree"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's clock gates take scan_en and its reset comes synchronised from the top, so test_mode has no load inside the slice"
