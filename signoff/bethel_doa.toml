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

[[allow]]
what = "constant_output"
names = ["rpt_data[44]", "rpt_data[45]", "rpt_data[46]", "rpt_data[47]", "rpt_data[48]", "rpt_data[49]", "rpt_data[50]", "rpt_data[51]", "rpt_data[52]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]", "rpt_data[56]", "rpt_data[57]", "rpt_data[58]", "rpt_data[59]", "rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "reserved bits of the angle report, zero by the interface specification"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.active", "u_control.core_ready", "u_ring.cfg_enable", "u_ring.status_ack", "u_ring.table_req", "u_status_sender.status_req", "u_table_receiver.table_ack"]
reason = "single-bit levels and four-phase handshake signals, each a register in its own domain, into a two-stage bethel_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.table_req_addr", "u_ring.table_req_data"]
reason = "held without reset from the request until the acknowledge; the core captures them when its synchronized table_req rises"

[[crossing]]
scheme = "qualified"
from = ["u_status_sender.status_req_data"]
reason = "held from the request until the acknowledge; the ring captures it when its synchronized status_req rises"

[[crossing]]
scheme = "qualified"
from = ["u_ring.cfg_forget", "u_ring.cfg_shift", "u_ring.cfg_weight0", "u_ring.cfg_weight1", "u_ring.cfg_index0", "u_ring.cfg_index1"]
reason = "configuration is written only while the core is idle and enable is 0; the core copies it on the synchronized rise of cfg_enable"
