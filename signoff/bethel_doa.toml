include = ["signoff/bethel_doa.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/bethel_doa/synth.v"
odb = "build/bethel_doa/final.odb"
gds = "build/bethel_doa/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[extra_bench]]
top = "chain_tb"
files = ["tests/chain/chain_tb.sv"]
plusargs = ["+test=chain"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "outside reset pins, asserted asynchronously and released through a two-stage synchronizer"

[power]
workload = "test=workload"
from_ns = "load_end_ns"
to_ns = "workload_end_ns"
