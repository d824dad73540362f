# Settings of the physical flow, by stage

# Floorplan
# The core outline, width and height in um. It holds the standard cells of
# the first full synthesis with scan flops (2.44 mm2) and the 18 macros
# (1.68 mm2) at 55% utilization, in a ratio of 3:2, on whole sites and rows.
# It is frozen at RTL freeze.
set core_size {3364.80 2245.32}
set core_margin {10.08 11.34}
set channel_height 110.0
set bank_corridor 40.0
set macro_gap 5.04
set macro_halo {10.0 2.0}

# Pins
set pin_pitch_ns 1.92
set pin_pitch_we 2.52
set pin_layer_ns Metal4
set pin_layer_we Metal3

# Power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 100.8
set strap_offset 20.16
set macro_strap_width 2.0
set macro_strap_pitch 12.0

# Placement
set place_density 0.60
# Highest density in percent that global placement gives a macro channel,
# whose own cells take about 25%, and a lane along each bank's inner edge.
set channel_density 70
set bank_lane 50.0
set bank_lane_density 20
set xbus_band 40.0
set signal_layers Metal2-Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15}

# Scan
set scan_chains 16
set scan_bin 50.0

# Clock tree
set leaf_sinks 8
set leaf_sinks_dense 6
set clock_max_skew 0.25
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
# delay cells for the macro branch, longest first, with their delay at slow
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.6 sg13g2_dlygate4sd2_1 0.4 sg13g2_dlygate4sd1_1 0.25}
set macro_clock_lead 1.0

# Timing repair
# Setup at placement, with ideal clocks, aims a little beyond the clock.
# Setup after the tree aims 0.45 ns beyond the clock, which routing and
# sign-off's extraction at the slow corner's RC take back. Loads and slews
# keep a margin for the same reason.
set place_setup_margin 0.1
set setup_margin 0.45
set hold_margin 0.05
set cap_margin 30
set slew_margin 10

# Repair on the routed wires
# The extraction reads nominal capacitance, and sign-off's slow corner 1.12
# times that: a margin of 20% keeps a repaired load at 269 fF at most there.
set routed_cap_margin 20
set routed_slew_margin 15
# Setup on the routed wires aims 0.3 ns beyond the clock: sign-off's slow
# corner read one path 0.39 ns worse than the flow's extraction.
set routed_setup_margin 0.3
