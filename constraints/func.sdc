# Functional mode

create_clock -name core_clk -period 6.25 [get_ports core_clk]
create_clock -name fabric_clk -period 12.5 [get_ports fabric_clk]

# Scan and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

set scan_budget 2.5
source constraints/aoa.sdc
