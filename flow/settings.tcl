# Layout settings by stage

# Cells
# The kit's smallest sizes crowd the pins, and the flops need a scan twin with the same output
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# Outline
# Fixed at RTL freeze, in um: the die box and the notch's inner corner, on the site grid in x
# and the rows in y. The plan's "Sizes and margins" derives them from the frozen netlist.
set die_width 174.096
set die_height 108.810
set notch_x 104.544
set notch_y 59.940
set core_margin 2.16
set site asap7sc7p5t

# Outline targets that the floorplan check holds the numbers above to. Utilization is measured,
# and may move within the band as the netlist changes.
set aspect_ratio 1.6
set notch_width 0.40
set notch_height 0.45
set utilization 0.52
set utilization_band 0.02

# Macros
set macro_halo 2.0
set macro_channel 6.0
set edge_gap 4.32

# Pins
set pin_layer_vertical_edge M4
set pin_layer_horizontal_edge M5
set clock_position 0.43
set pin_length 0.2

# Taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set supply_pin_layer M9

# Routing
# M1 carries the cells' own pins, so signal routing starts on M2
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains_core 8
set scan_chains_cfg 1
set scan_swap {DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L}

# Placement
set place_density 0.62
set place_seed 1

# Port buffers
# Data inputs take the kit's slowest hold cell as port buffer, so that few hold buffers are
# needed ahead of their first register. The rule against the smallest sizes would refuse the
# cell, so it is set by name. Depth counts the cells between port buffer and register.
set input_hold_buffer HB4xp67_ASAP7_75t_L
set input_hold_depth 3

# Clock tree
set clock_ports {core_clk cfg_clk}
set clock_wire_layer M5
set clock_max_skew 25
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Each SRAM gets its own clock buffer, tapped from the tree this far ahead of the flops' mean
# latency at SS, in ps
set clock_macro_buffer BUFx6f_ASAP7_75t_L
set clock_macro_lead 60

# Timing repair, in ps
set setup_margin 10
set hold_margin 5

# Global route
# Lower layers keep room for pin access, and the cells' M1 pins leave M2 the most crowded
set layer_adjustments {M2 0.50 M3 0.30 M4 0.20 M5 0.15 M6 0.10 M7 0.10}

# Detailed route and fill
set macro_pin_reach 0.1
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO, in ps
# Setup keeps the margin of the first signed-off layout. Flat timing at a parent reads hold
# inside a block 4 to 6 ps worse than the block alone, so hold keeps that much in hand.
set eco_setup_margin 65
set eco_hold_margin 8
