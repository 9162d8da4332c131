# Clocks of speed grade 1200, in ps
# The core clock runs at 832 ps (1.2 GHz), whose half and quarter periods are whole
# picoseconds. cfg_clk and the scan shift keep release 1.1's periods.
if {$mode eq "shift"} {
    set core_period 10000
    set cfg_period 10000
} else {
    set core_period 832
    set cfg_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings between core_clk and cfg_clk
# The clocks are asynchronous. Every crossing is a two-flop synchroniser or data held stable
# while its synchronised level is high, so each path is bounded to one core period, 832 ps,
# and its hold check is dropped.
set_max_delay 832 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_max_delay 832 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
