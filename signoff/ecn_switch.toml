include = "signoff/ecn_switch.limits.toml"
design = "design.json"

# The stage whose database is judged. With -D stage=5_place the placed top is judged while it is the latest.
# The slice's views are its final ones, from the routed slice. With -D slice_views=_early the early
# views from the placed slice stand in, as the placed top is built on them.
[vars]
stage = "8_final"
slice_views = ""

[files]
synth = "build/ecn_switch/1_synth.v"
odb = "build/ecn_switch/$stage.odb"
gds = "build/ecn_switch/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/sdc/ecn_switch_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/ecn_switch_shift.sdc"]

# PORT BUDGETS
[[timing.port]]
name = ["scan_in*", "scan_out*"]   # scan pins carry nothing in functional mode, so half a core period
modes = ["func"]
input_ns = [0.0, 4.167]
output_ns = [0.0, 4.167]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "ecn_slice"
lef = "build/ecn_slice/ecn_slice$slice_views.lef"
gds = "build/ecn_slice/8_final.gds"
lib = { slow = "build/ecn_slice/ecn_slice${slice_views}_slow.lib", typical = "build/ecn_slice/ecn_slice${slice_views}_typical.lib", fast = "build/ecn_slice/ecn_slice${slice_views}_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones before the floorplan, and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells a transfer from an idle cycle, and SEQ and NONSEQ are served alike"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["func"]
reason = "outside pins that assert asynchronously and release through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["register_request", "register_acknowledge", "core_ready"]
reason = "the register port's request, its acknowledge (also the core's busy level) and the core's ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["register_address", "register_write", "register_write_data", "register_read_data"]
reason = "held stable while the request is up (the read data has no reset, so a core reset leaves it too), and taken only after the synchronized request or acknowledge"

# FAULTS
# The free list's head taken from eight bits of the link passes every run that keeps 256 descriptors or
# fewer in use; deep_queue and workload hold more.
[[fault]]
patch = "tests/faults/free_list_head.patch"
fails = "bench"

# POWER
# The workload run's measuring window, in which every port is saturated with 64-byte frames; the run
# goes on to fill the queues and drain them, which is no sustained load.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
