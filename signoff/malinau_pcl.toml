include = "signoff/malinau_pcl.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/malinau_pcl/synth/synth.v"
def = "build/malinau_pcl/final/malinau_pcl.def"
gds = "build/malinau_pcl/final/malinau_pcl.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched into nine chains after global placement"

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
gds = "build/pcl_slice/final/pcl_slice.gds"
lib = { slow = "build/pcl_slice/abstract/pcl_slice_SS.lib", typical = "build/pcl_slice/abstract/pcl_slice_TT.lib", fast = "build/pcl_slice/abstract/pcl_slice_FF.lib" }

# Feed points of the drop analysis, three along each M9 strap of a bump's own net under its pad.
# Copied from build/malinau_pcl/final/power_sources.toml, which flow/top_final.tcl writes.
[power]
sources.VDD = [
  ["M9", 13.997, 4.945],
  ["M9", 13.997, 12.945],
  ["M9", 13.997, 20.945],
  ["M9", 3.997, 4.945],
  ["M9", 3.997, 12.945],
  ["M9", 3.997, 20.945],
  ["M9", 13.997, 104.945],
  ["M9", 13.997, 112.945],
  ["M9", 13.997, 120.945],
  ["M9", 3.997, 104.945],
  ["M9", 3.997, 112.945],
  ["M9", 3.997, 120.945],
  ["M9", 13.997, 204.945],
  ["M9", 13.997, 212.945],
  ["M9", 13.997, 220.945],
  ["M9", 3.997, 204.945],
  ["M9", 3.997, 212.945],
  ["M9", 3.997, 220.945],
  ["M9", 13.997, 304.945],
  ["M9", 13.997, 312.945],
  ["M9", 13.997, 320.945],
  ["M9", 3.997, 304.945],
  ["M9", 3.997, 312.945],
  ["M9", 3.997, 320.945],
  ["M9", 63.997, 54.945],
  ["M9", 63.997, 62.945],
  ["M9", 63.997, 70.945],
  ["M9", 53.997, 54.945],
  ["M9", 53.997, 62.945],
  ["M9", 53.997, 70.945],
  ["M9", 63.997, 154.945],
  ["M9", 63.997, 162.945],
  ["M9", 63.997, 170.945],
  ["M9", 53.997, 154.945],
  ["M9", 53.997, 162.945],
  ["M9", 53.997, 170.945],
  ["M9", 63.997, 254.945],
  ["M9", 63.997, 262.945],
  ["M9", 63.997, 270.945],
  ["M9", 53.997, 254.945],
  ["M9", 53.997, 262.945],
  ["M9", 53.997, 270.945],
  ["M9", 113.997, 4.945],
  ["M9", 113.997, 12.945],
  ["M9", 113.997, 20.945],
  ["M9", 103.997, 4.945],
  ["M9", 103.997, 12.945],
  ["M9", 103.997, 20.945],
  ["M9", 113.997, 104.945],
  ["M9", 113.997, 112.945],
  ["M9", 113.997, 120.945],
  ["M9", 103.997, 104.945],
  ["M9", 103.997, 112.945],
  ["M9", 103.997, 120.945],
  ["M9", 113.997, 204.945],
  ["M9", 113.997, 212.945],
  ["M9", 113.997, 220.945],
  ["M9", 103.997, 204.945],
  ["M9", 103.997, 212.945],
  ["M9", 103.997, 220.945],
  ["M9", 113.997, 304.945],
  ["M9", 113.997, 312.945],
  ["M9", 113.997, 320.945],
  ["M9", 103.997, 304.945],
  ["M9", 103.997, 312.945],
  ["M9", 103.997, 320.945],
  ["M9", 163.997, 54.945],
  ["M9", 163.997, 62.945],
  ["M9", 163.997, 70.945],
  ["M9", 153.997, 54.945],
  ["M9", 153.997, 62.945],
  ["M9", 153.997, 70.945],
  ["M9", 163.997, 154.945],
  ["M9", 163.997, 162.945],
  ["M9", 163.997, 170.945],
  ["M9", 153.997, 154.945],
  ["M9", 153.997, 162.945],
  ["M9", 153.997, 170.945],
  ["M9", 163.997, 254.945],
  ["M9", 163.997, 262.945],
  ["M9", 163.997, 270.945],
  ["M9", 153.997, 254.945],
  ["M9", 153.997, 262.945],
  ["M9", 153.997, 270.945],
  ["M9", 213.997, 4.945],
  ["M9", 213.997, 12.945],
  ["M9", 213.997, 20.945],
  ["M9", 203.997, 4.945],
  ["M9", 203.997, 12.945],
  ["M9", 203.997, 20.945],
  ["M9", 213.997, 104.945],
  ["M9", 213.997, 112.945],
  ["M9", 213.997, 120.945],
  ["M9", 203.997, 104.945],
  ["M9", 203.997, 112.945],
  ["M9", 203.997, 120.945],
  ["M9", 213.997, 204.945],
  ["M9", 213.997, 212.945],
  ["M9", 213.997, 220.945],
  ["M9", 203.997, 204.945],
  ["M9", 203.997, 212.945],
  ["M9", 203.997, 220.945],
  ["M9", 213.997, 304.945],
  ["M9", 213.997, 312.945],
  ["M9", 213.997, 320.945],
  ["M9", 203.997, 304.945],
  ["M9", 203.997, 312.945],
  ["M9", 203.997, 320.945],
  ["M9", 263.997, 54.945],
  ["M9", 263.997, 62.945],
  ["M9", 263.997, 70.945],
  ["M9", 253.997, 54.945],
  ["M9", 253.997, 62.945],
  ["M9", 253.997, 70.945],
  ["M9", 263.997, 154.945],
  ["M9", 263.997, 162.945],
  ["M9", 263.997, 170.945],
  ["M9", 253.997, 154.945],
  ["M9", 253.997, 162.945],
  ["M9", 253.997, 170.945],
  ["M9", 263.997, 254.945],
  ["M9", 263.997, 262.945],
  ["M9", 263.997, 270.945],
  ["M9", 253.997, 254.945],
  ["M9", 253.997, 262.945],
  ["M9", 253.997, 270.945],
  ["M9", 313.997, 4.945],
  ["M9", 313.997, 12.945],
  ["M9", 313.997, 20.945],
  ["M9", 303.997, 4.945],
  ["M9", 303.997, 12.945],
  ["M9", 303.997, 20.945],
  ["M9", 313.997, 104.945],
  ["M9", 313.997, 112.945],
  ["M9", 313.997, 120.945],
  ["M9", 303.997, 104.945],
  ["M9", 303.997, 112.945],
  ["M9", 303.997, 120.945],
  ["M9", 313.997, 204.945],
  ["M9", 313.997, 212.945],
  ["M9", 313.997, 220.945],
  ["M9", 303.997, 204.945],
  ["M9", 303.997, 212.945],
  ["M9", 303.997, 220.945],
  ["M9", 313.997, 304.945],
  ["M9", 313.997, 312.945],
  ["M9", 313.997, 320.945],
  ["M9", 303.997, 304.945],
  ["M9", 303.997, 312.945],
  ["M9", 303.997, 320.945]
]
sources.VSS = [
  ["M9", 18.997, 54.945],
  ["M9", 18.997, 62.945],
  ["M9", 18.997, 70.945],
  ["M9", 8.997, 54.945],
  ["M9", 8.997, 62.945],
  ["M9", 8.997, 70.945],
  ["M9", 18.997, 154.945],
  ["M9", 18.997, 162.945],
  ["M9", 18.997, 170.945],
  ["M9", 8.997, 154.945],
  ["M9", 8.997, 162.945],
  ["M9", 8.997, 170.945],
  ["M9", 18.997, 254.945],
  ["M9", 18.997, 262.945],
  ["M9", 18.997, 270.945],
  ["M9", 8.997, 254.945],
  ["M9", 8.997, 262.945],
  ["M9", 8.997, 270.945],
  ["M9", 68.997, 4.945],
  ["M9", 68.997, 12.945],
  ["M9", 68.997, 20.945],
  ["M9", 58.997, 4.945],
  ["M9", 58.997, 12.945],
  ["M9", 58.997, 20.945],
  ["M9", 68.997, 104.945],
  ["M9", 68.997, 112.945],
  ["M9", 68.997, 120.945],
  ["M9", 58.997, 104.945],
  ["M9", 58.997, 112.945],
  ["M9", 58.997, 120.945],
  ["M9", 68.997, 204.945],
  ["M9", 68.997, 212.945],
  ["M9", 68.997, 220.945],
  ["M9", 58.997, 204.945],
  ["M9", 58.997, 212.945],
  ["M9", 58.997, 220.945],
  ["M9", 68.997, 304.945],
  ["M9", 68.997, 312.945],
  ["M9", 68.997, 320.945],
  ["M9", 58.997, 304.945],
  ["M9", 58.997, 312.945],
  ["M9", 58.997, 320.945],
  ["M9", 118.997, 54.945],
  ["M9", 118.997, 62.945],
  ["M9", 118.997, 70.945],
  ["M9", 108.997, 54.945],
  ["M9", 108.997, 62.945],
  ["M9", 108.997, 70.945],
  ["M9", 118.997, 154.945],
  ["M9", 118.997, 162.945],
  ["M9", 118.997, 170.945],
  ["M9", 108.997, 154.945],
  ["M9", 108.997, 162.945],
  ["M9", 108.997, 170.945],
  ["M9", 118.997, 254.945],
  ["M9", 118.997, 262.945],
  ["M9", 118.997, 270.945],
  ["M9", 108.997, 254.945],
  ["M9", 108.997, 262.945],
  ["M9", 108.997, 270.945],
  ["M9", 168.997, 4.945],
  ["M9", 168.997, 12.945],
  ["M9", 168.997, 20.945],
  ["M9", 158.997, 4.945],
  ["M9", 158.997, 12.945],
  ["M9", 158.997, 20.945],
  ["M9", 168.997, 104.945],
  ["M9", 168.997, 112.945],
  ["M9", 168.997, 120.945],
  ["M9", 158.997, 104.945],
  ["M9", 158.997, 112.945],
  ["M9", 158.997, 120.945],
  ["M9", 168.997, 204.945],
  ["M9", 168.997, 212.945],
  ["M9", 168.997, 220.945],
  ["M9", 158.997, 204.945],
  ["M9", 158.997, 212.945],
  ["M9", 158.997, 220.945],
  ["M9", 168.997, 304.945],
  ["M9", 168.997, 312.945],
  ["M9", 168.997, 320.945],
  ["M9", 158.997, 304.945],
  ["M9", 158.997, 312.945],
  ["M9", 158.997, 320.945],
  ["M9", 218.997, 54.945],
  ["M9", 218.997, 62.945],
  ["M9", 218.997, 70.945],
  ["M9", 208.997, 54.945],
  ["M9", 208.997, 62.945],
  ["M9", 208.997, 70.945],
  ["M9", 218.997, 154.945],
  ["M9", 218.997, 162.945],
  ["M9", 218.997, 170.945],
  ["M9", 208.997, 154.945],
  ["M9", 208.997, 162.945],
  ["M9", 208.997, 170.945],
  ["M9", 218.997, 254.945],
  ["M9", 218.997, 262.945],
  ["M9", 218.997, 270.945],
  ["M9", 208.997, 254.945],
  ["M9", 208.997, 262.945],
  ["M9", 208.997, 270.945],
  ["M9", 268.997, 4.945],
  ["M9", 268.997, 12.945],
  ["M9", 268.997, 20.945],
  ["M9", 258.997, 4.945],
  ["M9", 258.997, 12.945],
  ["M9", 258.997, 20.945],
  ["M9", 268.997, 104.945],
  ["M9", 268.997, 112.945],
  ["M9", 268.997, 120.945],
  ["M9", 258.997, 104.945],
  ["M9", 258.997, 112.945],
  ["M9", 258.997, 120.945],
  ["M9", 268.997, 204.945],
  ["M9", 268.997, 212.945],
  ["M9", 268.997, 220.945],
  ["M9", 258.997, 204.945],
  ["M9", 258.997, 212.945],
  ["M9", 258.997, 220.945],
  ["M9", 268.997, 304.945],
  ["M9", 268.997, 312.945],
  ["M9", 268.997, 320.945],
  ["M9", 258.997, 304.945],
  ["M9", 258.997, 312.945],
  ["M9", 258.997, 320.945],
  ["M9", 318.997, 54.945],
  ["M9", 318.997, 62.945],
  ["M9", 318.997, 70.945],
  ["M9", 308.997, 54.945],
  ["M9", 308.997, 62.945],
  ["M9", 308.997, 70.945],
  ["M9", 318.997, 154.945],
  ["M9", 318.997, 162.945],
  ["M9", 318.997, 170.945],
  ["M9", 308.997, 154.945],
  ["M9", 308.997, 162.945],
  ["M9", 308.997, 170.945],
  ["M9", 318.997, 254.945],
  ["M9", 318.997, 262.945],
  ["M9", 318.997, 270.945],
  ["M9", 308.997, 254.945],
  ["M9", 308.997, 262.945],
  ["M9", 308.997, 270.945]
]
