# Spare-cell base

# ECO hooks
# An AO21 on each lane's kept pass bit, pass bit on B and both A inputs tied low
set hook_nets {u_depth.u_test.pass[0] u_depth.u_test.pass[1] u_depth.u_test.pass[2] u_depth.u_test.pass[3]}
set hook_cell AO21x2_ASAP7_75t_L
set hook_tie_cell TIELOx1_ASAP7_75t_L

# Spare pool
set spare_tile_pairs {
    u_depth.u_tile_ram_0.u_macro,u_depth.u_tile_ram_1.u_macro
    u_depth.u_tile_ram_2.u_macro,u_depth.u_tile_ram_3.u_macro
}

# Clock tree
# At the release's 25 ps the tree builder keeps 39 ps back for legalization and routing between
# the pool's locked clusters, and pads the tree two levels deeper (275 to 290 buffers, 16 to 25 ps
# more mean insertion than release 1.1 over five placement seeds). At 30 ps it builds 139
# buffers five to seven deep with 17 ps of skew.
set clock_max_skew 30
# A unit clock gate whose registers come later than this after the mean at SS, in ps, is fed
# one buffer earlier
set clock_late_gate_limit 25
