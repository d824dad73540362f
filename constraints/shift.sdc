# Scan shift mode, both clocks from the tester at 20 MHz

create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name fabric_clk -period 50.0 [get_ports fabric_clk]

# The tester holds the core reset directly, past reset_sync.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

set scan_budget 10.0
source constraints/aoa.sdc
