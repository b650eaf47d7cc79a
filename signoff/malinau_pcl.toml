include = "signoff/malinau_pcl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/malinau_pcl/synth/synth.v"
def = "build/malinau_pcl/place/dplace.def"

[[mode]]
name = "func"
sdc = ["constraints/malinau_pcl_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malinau_pcl_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/malinau_pcl_bist.sdc"]

[[timing.port]]
name = "key_*"
modes = ["shift"]
input_ns = [0.0, 0.330]         # the functional budgets hold in scan shift too
output_ns = [0.0, 0.330]

[[timing.port]]
name = "match_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "bist"]
input_pct = [0.0, 20.0]         # nothing samples the chains outside scan shift
output_pct = [0.0, 20.0]

[[timing.port]]
name = "mbist_*"
output_pct = [0.0, 45.0]        # BIST status on the south edge

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv", "sim/pcl_fakeram_model.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv", "sim/pcl_fakeram_model.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv", "sim/pcl_fakeram_model.sv"]

[[macro]]
name = "pcl_slice"
lef = "build/pcl_slice/abstract/pcl_slice.lef"
lib = { slow = "build/pcl_slice/abstract/pcl_slice_SS.lib", typical = "build/pcl_slice/abstract/pcl_slice_TT.lib", fast = "build/pcl_slice/abstract/pcl_slice_FF.lib" }
