# Outline
# The plan's "Sizes and margins" derives the compact outline: 363 rows at 65% utilization
set die_width 156.816
set die_height 98.010
set notch_x 94.176
set notch_y 54.000
set utilization 0.65
set utilization_band 0.02

# Macros
# The halo stays 2 um on each macro's pin side, where the channel needs it, and is 1 um on
# its three pinless sides. Taps and the grid take the smaller one.
set macro_halo 1.0
set macro_halo_pin 2.0
set macro_channel 6.0

# Macro places, lower left corners in um, on rows that put the pins on their tracks. Each
# pair is the west macro mirrored, then the east macro across the pin channel.
set cache_pair_west {44.226 51.84}
set cache_pair_south {110.214 4.32}
set tile_pairs {{12.420 19.44} {46.980 15.12}}

# Power grid
set grid_m7_pitch 10.8
set macro_grid_halo 1.0

# Placement
# The tree builder's depth follows the placement closely: four seeds gave 176 to 305 clock
# buffers and 206 to 238 ps of mean latency at SS. The seed with the smallest tree was taken,
# since the tree is most of the idle power.
set place_density 0.64
set place_seed 4

# Clock tree: leaves of the root tree, which toggle in idle, driven by BUFx6f as in release 1.1
set clock_leaf_buffer BUFx6f_ASAP7_75t_L
set clock_leaf_oversized {BUFx12f_ASAP7_75t_L}

# IR estimate: release 1.1's sign-off load of 70.9 mW, as cells spread by area and each SRAM
# with its 3 mW and its own view's power at 1.0 GHz
set plan_cell_power 13.5
set plan_macro_power 7.2

# Trial: input ports whose paths the port budgets leave shortest
set trial_ports {rsv_ready fill_req_ready scan_en core_rst_n}
set trial_route_iterations 3
