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
