# Clock tree stage of the compact outline
# The tree builder drives 31 of the root tree's 45 leaf clusters with BUFx12f here, where
# release 1.1's tree drives clusters of the same size and span with BUFx6f. Those leaves
# toggle in every cycle, gated or not, and took the idle ratio to 15.1%, so they are set back
# to the smaller cell before the release's stage goes on to the macro clocks and repair.
set flow [file dirname [info script]]
source [file join $flow settings.tcl]

rename clock_tree_synthesis release_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    release_clock_tree_synthesis {*}$args
    set smaller [[ord::get_db] findMaster $::clock_leaf_buffer]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_leaf_*_core_clk [$inst getName]] &&
            [[$inst getMaster] getName] in $::clock_leaf_oversized} {
            $inst swapMaster $smaller
            incr resized
        }
    }
    puts "root tree leaves resized to $::clock_leaf_buffer: $resized"
}

source [file join $flow release_cts.tcl]
