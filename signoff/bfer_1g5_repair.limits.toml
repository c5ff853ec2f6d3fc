# Hermon-BFER block after the repair of release 1.5, 1.5 GHz speed grade:
# limits from the specification, timed at a core period of 666 ps and an AXI
# period of 1,332 ps, with the macros' full-load power at that rate. Every
# limit is that of bfer_1g5_metal_eco; the repair's own targets stand in its
# configuration.
kind = "block"
kit = "asap7"
# Planned size: twice the synthesized count of about 36,000 cells at seven walkers
cells = 72000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# Full-load macro power scales with the access rate: the 1.4 GHz figures
# times 714/666, rounded up to 0.01 mW
macro_mw = { fakeram_256x64 = 1.61, fakeram_256x128 = 2.69, fakeram7_2048x39 = 3.22 }

# Corners: SS_eol is the end-of-life slow corner, built by the kit set-up script
[[corner]]
name = "SS_eol"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_slew_ns = 0.150

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.332
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["core_clk", "axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Ports, functional mode
[[timing.port]]
name = ["hdr_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["rep_*", "disp_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.785]
output_ns = [0.0, 0.785]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Ports, scan shift mode
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Throughput, latency and walker rate from the sustained workload at 666 ps
[[goal]]
figure = "bench_headers_mpps"
min = 750

[[goal]]
figure = "bench_disposition_latency_cycles"
max = 10

[[goal]]
figure = "bench_replica_interval_cycles"
max = 2

# Outline fixed at RTL freeze: 62% starting utilization, about 1.8:1
[[goal]]
figure = "die_area_um2"
max = 105900
