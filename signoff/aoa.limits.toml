# Angle-of-arrival validator, one level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 100,000 cells
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# clocks in scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# west: samples
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.5]

# north: descriptors and claimed positions, with their ready outputs
[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = "pos_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

# crossing bus, north to south
[[timing.port]]
name = "xbus_in*"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "xbus_out*"
modes = ["func"]
output_ns = [0.0, 3.4]

# south: reports, with their ready input
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# east: AHB-Lite and interrupt on fabric_clk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.6]

# scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every port and clock
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload: long replies back to back
[[goal]]
figure = "bench_replies_per_s"
min = 150000

# later of direction and claimed position to report, with rpt_ready high
[[goal]]
figure = "bench_report_latency_cycles"
max = 40

# outline frozen at RTL freeze: die 3384.96 x 2268.00 um (55% starting utilization)
[[goal]]
figure = "die_area_um2"
max = 7677100
