kind = "block"
kit = "ihp-sg13g2"
cells = 62000                       # ceiling: twice the estimate of 31,000

[limits]
ir_drop_pct = 3.0                   # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # TopMetal2 belongs to the chip

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.3333                  # 120 MHz, the second stepping
uncertainty_ns = [0.05, 0.25]       # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0                    # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

# FUNCTIONAL PORTS, as shares of the period (4.2, 3.3, 4.6, 3.75 ns at 120 MHz)
[[timing.port]]
name = ["hc_*"]
modes = ["func"]
input_pct = [0.0, 50.4]
output_pct = [0.0, 50.4]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["hd_*"]
modes = ["func"]
input_pct = [0.0, 39.6]
output_pct = [0.0, 39.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_pct = [0.0, 55.2]
output_pct = [0.0, 55.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["cp_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# THROUGHPUT on the sustained sequential workload
[[goal]]
figure = "bench_host_beats_per_cycle"
min = 0.9

# OUTLINE of the compact derivative: at most 85% of the base's die (4,663,592 um2), about 1.6:1
[[goal]]
figure = "die_area_um2"
max = 3964000.0

# Shape of the outline, about 1.6:1 (the base's die is 1.59:1)
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.55
max = 1.65

# POWER of the low-power stepping: at least 12% under the compact derivative's 66.0 mW,
# on the sustained sequential workload at 120 MHz, functional mode, typical corner
[power]
workload = "test=workload +period_ns=8.3333"
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 58.0
