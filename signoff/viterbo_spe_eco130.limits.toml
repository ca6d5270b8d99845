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
period_ns = 7.6923                  # 130 MHz, the faster speed grade
uncertainty_ns = [0.05, 0.2308]     # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0                    # 25 MHz scan shift
uncertainty_ns = [0.05, 1.2]

# FUNCTIONAL PORTS, the outside delays of 120 MHz kept in ns (4.2, 3.3, 4.6, 3.75 ns) as shares of 7.6923 ns
[[timing.port]]
name = ["hc_*"]
modes = ["func"]
input_pct = [0.0, 54.6]
output_pct = [0.0, 54.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["hd_*"]
modes = ["func"]
input_pct = [0.0, 42.9]
output_pct = [0.0, 42.9]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_pct = [0.0, 59.8]
output_pct = [0.0, 59.8]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["cp_*"]
modes = ["func"]
input_pct = [0.0, 48.75]
output_pct = [0.0, 48.75]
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

# OUTLINE, frozen at RTL freeze: die 2,723.52 x 1,712.34 um, core 1.6:1 at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 4664000.0
