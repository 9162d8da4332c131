# Read-back of speed grade 1200
# The parent times the block's model against virtual clocks of its neighbours. At 832 ps the
# core and cfg clock edges no longer fall together as at 1.0 ns, so the parent also bounds
# the crossings from those virtual clocks to one core period, as the chip must.
rename set_propagated_clock propagate_clocks
proc set_propagated_clock {args} {
    propagate_clocks {*}$args
    if {[llength [get_clocks -quiet core_clk_outside]]} {
        set bound [get_property [get_clocks core_clk] period]
        foreach {from to} {core_clk_outside cfg_clk cfg_clk_outside core_clk} {
            set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
            set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
        }
    }
}
source [file join [file dirname [info script]] release_readback.tcl]
