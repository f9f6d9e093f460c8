kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["out_clk"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["adc_clk"]
modes = ["func"]
period_ns = 81.38
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["out_clk"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["adc_data*", "adc_strobe"]
modes = ["func"]
input_ns = [0.0, 32.0]

[[timing.port]]
name = ["out_data*", "out_strobe"]
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["irq", "lock", "ovf_in", "ovf_out"]
modes = ["func"]
output_ns = [0.0, -3.667]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000.0

# Four lanes, as on Wombat-DSA-4C
[[goal]]
figure = "taps_per_cycle"
value = "bench_taps_per_cycle"
min = 4
max = 4

# Refinement pass no longer than Wombat-DSA-4C's
[[goal]]
figure = "pass_cycles"
value = "bench_pass_cycles"
max = 32961

# Pad-limited die: twenty 80 um pads a side between the corner cells
# (2,240 um), with room for one 1 um I/O filler a side where a supply pad
# joint needs one
[[goal]]
figure = "die_area_um2"
max = 5022081

# Power in the refinement window at least 20% below Wombat-DSA-4C's
# 73.949 mW
[[goal]]
figure = "power_mw"
max = 59.16
