include = ["signoff/malinau_pcl_4k.limits.toml", "signoff/malinau_pcl_4k_sources.toml"]
design = "designs/malinau_pcl_4k.json"
# Power and drop are judged over the peak traffic of the workload run, not its table loading.
power.from_ns = "traffic_start_ns"
power.to_ns = "traffic_end_ns"
# The hierarchy holds twice the 2K part's slices, so each tool gets more time.
patience = 4

[files]
synth = "build/malinau_pcl_4k/synth/synth.v"
def = "build/malinau_pcl_4k/final/malinau_pcl_4k.def"
gds = "build/malinau_pcl_4k/final/malinau_pcl_4k.gds"

# Power of the workload as sign-off counts it: each slice copy at release 2.0's own run, 65.24 mW at
# 1.3 GHz (521.9 mW for eight), and the 4K top's own power. That is the 2K top's 88.3 mW at 1.2 GHz
# (release 1.4's 327.03 mW less four slices of 59.67 mW), 25 mW more for the record macros' figures
# (10 mW for a 256x256 record against 5 mW for a 256x128), about 18 mW for their own Liberty power and
# 6 mW for the added logic, 137 mW in all. The sum, 659 mW, is bounded at 700 mW.
[[goal]]
figure = "power_mw"
max = 700

[[mode]]
name = "func"
sdc = ["constraints/malinau_pcl_4k_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malinau_pcl_4k_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/malinau_pcl_4k_bist.sdc"]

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
reason = "the scan flops are swapped in after the floorplan and stitched into nine chains after the clock tree"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "every access is 32 bits wide, so the slave ignores the byte address bits"

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv", "sim/pcl_fakeram_model.sv"]

# The SRAM wrapper names every record macro of both parts, so the 2K part's is modelled too, though
# this level places none.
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
lef = "build/pcl_slice/final/views/pcl_slice.lef"
gds = "build/pcl_slice/final/pcl_slice.gds"
lib = { slow = "build/pcl_slice/final/views/pcl_slice_SS.lib", typical = "build/pcl_slice/final/views/pcl_slice_TT.lib", fast = "build/pcl_slice/final/views/pcl_slice_FF.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_table_cdc.request", "u_control.u_table_cdc.answer"]
reason = "table command and answer toggles, one register each"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_counters.request", "u_control.u_counters.answer"]
reason = "snapshot request and answer toggles, one register each"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_bist.mbist_done", "u_control.u_bist.mbist_fail", "u_control.u_bist.unit_fail"]
reason = "BIST status into STATUS, registered levels that change once per run, the fail bit and map one clk edge before done rises"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb.inject_en", "u_control.u_apb.inject_macro"]
reason = "self-test selection from CTRL, written before mbist_en rises and static while BIST runs"

[[crossing]]
scheme = "static"
from = ["mbist_en"]
reason = "asynchronous pin, static within a mode and held by case analysis, entering clk through pcl_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous resets, each through its own reset synchroniser in both domains"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb.table_write", "u_control.u_apb.table_target", "u_control.u_apb.table_addr",
        "u_control.u_apb.g_stage[*].value"]
to = ["u_control.u_table_cdc.tbl_write", "u_control.u_table_cdc.tbl_target", "u_control.u_table_cdc.tbl_addr",
      "u_control.u_table_cdc.g_data[*].value"]
reason = "table command and staged words, held while tbl_busy is set and captured on the synchronised request toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_table_cdc.g_data[*].value"]
to = ["u_control.u_apb.g_stage[*].value"]
reason = "read word, held in the core until the next capture and loaded on the synchronised answer toggle"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_counters.g_held[*].value"]
to = ["u_control.u_counters.g_snapshot[*].value"]
reason = "counter snapshot, held in the core until the next request and loaded on the synchronised answer toggle"
