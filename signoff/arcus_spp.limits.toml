kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.2553]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["smp_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["mom_*"]
modes = ["func", "shift"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hwdata", "hready"]
modes = ["func", "shift"]
input_ns = [0.0, 11.0]

[[timing.port]]
name = ["hreadyout", "hresp", "hrdata"]
modes = ["func", "shift"]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["scan_in"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["clk", "hclk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 35

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# The outline of the area-recovered netlist at 53% starting utilization (2,698,967 um2), with room for spare cells
[[goal]]
figure = "die_area_um2"
max = 2750000
