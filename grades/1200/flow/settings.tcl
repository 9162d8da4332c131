# SLVT cells are kept out of every step but the grade's own repair passes, which take them
# only for the paths that still miss after an LVT repair, and the ECO rounds, which set
# slvt_in_repair before these settings are read
set slvt_cells *_ASAP7_75t_SL
if {![info exists slvt_in_repair]} {
    lappend dont_use $slvt_cells
}

# Clock gates stay LVT in every repair: their clock pins switch every cycle, gated or not,
# and with 635 of them in SLVT the idle ratio rose to 15.3%
set slvt_barred {ICG*_ASAP7_75t_SL}
lappend dont_use {*}$slvt_barred

# Port registers of the resolve link sit in rows along their pins on the south edge, since
# rsv_ready reaches their enables in the same cycle with 550 ps of its 832 ps spent outside
set port_register_ports {rsv_*}
set port_register_rows 3

# Clock tree: release 1.1's mean core_clk insertion at SS in ps, which the grade holds to
# within 10 ps, and the buffer put at the root when the tree falls short of it by more
# than the tolerance
set clock_insertion_target 208.0
set clock_insertion_tolerance 4
set clock_root_delay_buffer BUFx12f_ASAP7_75t_L

# Registers that rsv_ready enables in the same cycle and that the tree clocks
# before the mean latency at SS plus this lag, in ps, get a buffer on their leaf net
set port_register_clock_lag 15
set port_register_clock_buffer BUFx4_ASAP7_75t_L
set port_register_clock_small_buffer BUFx2_ASAP7_75t_L

# Power plan for the grid, in mW: standard cells spread by area, and each SRAM with the
# specification's 3 mW and its own view's clock and leakage power at 1.2 GHz
set plan_cell_power 16.5
set plan_macro_power 8.0

# Power grid: M7 strap pitch in um
set grid_m7_pitch 10.8

# Fillers: rows hold both threshold voltages, and each takes fillers of its own kind
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# ECO, in ps: setup with room for the sign-off's timing, which read the port paths about
# 6 ps worse than the flow's, and hold with release 1.1's allowance for flat timing at the
# parent
set eco_setup_margin 20
