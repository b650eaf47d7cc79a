# Power and drop are judged over the peak traffic of the workload run, not its table loading.
power.from_ns = "traffic_start_ns"
power.to_ns = "traffic_end_ns"
patience = 3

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
reason = "the scan flops are swapped in after the floorplan and stitched into nine chains after the clock tree"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "every access is 32 bits wide, so the slave ignores the byte address bits"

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
