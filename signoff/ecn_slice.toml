include = "signoff/ecn_slice.limits.toml"
design = "designs/ecn_slice.json"

# The stage whose database is judged. With -D stage=5_place the placed slice is judged while it is the latest.
[vars]
stage = "8_final"

[files]
synth = "build/ecn_slice/1_synth.v"
odb = "build/ecn_slice/$stage.odb"
gds = "build/ecn_slice/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/ecn_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ecn_slice_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["*"]                   # a slice input arrives by 5.0 ns after the mean clock, an output leaves by 3.0 ns
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.333]

[[timing.port]]
name = ["*"]                   # tester side of scan shift
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]                   # the top's stations and crossbar
driver = "sg13g2_buf_4"
load_ff = 20.0

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The slice is tested where it stands in the top's bench, whose RTL holds
# the queue manager's two SRAMs; the bench needs their models only.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones before the floorplan, and the chains are stitched after global placement"

# The slice at its own ports, with the top's stations, crossbar and queue manager modelled around it
[[extra_bench]]
top = "ecn_slice_tb"
files = ["tb/slice/ecn_slice_tb.sv"]
plusargs = ["+test=priority", "+test=forwarding", "+test=errors", "+test=transmit", "+test=table", "+test=ring", "+test=reset", "+test=whole"]

# POWER
# The workload run's measuring window, in which every port is saturated with 64-byte frames; the run
# goes on to fill the queues and drain them, which is no sustained load.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
