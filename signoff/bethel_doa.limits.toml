kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["ck_core"]
modes = ["func"]
period_ns = 6.944
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ck_core"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["ck_ring"]
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["strm_in_*", "strm_out_*"]
modes = ["func"]
input_ns = [-0.1, 3.5]
output_ns = [-0.1, 3.5]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
load_ff = 20

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [-0.1, 20.0]
output_ns = [-0.1, 20.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_snapshot_cycles"
max = 256

[[goal]]
figure = "bench_report_cycles"
max = 1024

[[goal]]
figure = "bench_stream_latency"
max = 3

[[goal]]
figure = "die_area_um2"
max = 3520169
