# floorplan
set utilization 0.64
set rows_under_macros 3
set pin_edge_halo 2.5
set side_halo 2.0
set macro_top_gap 2.0
set channel_min 5.0
set channel_max 25.0
set margin_sites 20
set margin_rows 3
set macro_gap 4.8
set row_min_width 24.0
set pin_layer Metal3

# power grid
set rail_width 0.44
set sram_strap_width 2.0
set sram_strap_pitch 16.0
set sram_strap_offset 4.0

# placement
set place_density 0.60
set scan_band 30.24
set port_buffer sg13g2_buf_2
set core_chains {24 25 26}
set rdo_chains {27}

# clock tree
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_8
set clock_port_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_leaf_buffer sg13g2_buf_4
set clock_branch_buffer sg13g2_buf_16
set clock_gated_span 80
set clock_gate_reach 30
set clock_gate_pull 100

# clock leaves evened out on the routed design in the ECO stage, those of clk_core
# alone, since clk_rdo's insertion delay is held to release 1.0's: a leaf that the
# clock reaches at least the threshold (ns) before the latest leaf is delayed by a
# buffer (which adds 0.10 to 0.14 ns), unless its registers start a path with less
# setup slack than the reserve (ns); leaves within the window (ns) of the latest get
# a larger driver, in up to the given rounds, where the edge before it stays within
# the given transition (ns), a tenth under the clock-path limit
set clock_balance_clocks {clk_core}
set clock_balance_threshold 0.11
set clock_balance_reserve 0.7
set clock_balance_window 0.03
set clock_balance_rounds 3
set clock_balance_slew 0.20

set hold_margin 0.15
set clock_spacing_exceptions {}

# routing
set antenna_margin 10
set route_repair_margin 10
set signal_layers Metal2-TopMetal1
set clock_layers Metal3-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_cell sg13g2_antennanp

# fill ahead of detailed routing, decaps first, since the widest cell of the list is
# placed first and fill_8 and fill_4 would take their place
set fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# plain fill after detailed routing, because a decap beside a finished via pad can
# break the kit's Metal1 spacing (M1.b)
set plain_fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
