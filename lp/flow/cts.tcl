# Clock tree stage of the power recovery
# The tree builder's clusters are set from the sinks' spread. Leaves behind the unit gates
# that the builder drives with the oversized buffer may be set back to the root tree's leaf
# size, and the outline's stage and the release's then run as before.
set flow [file dirname [info script]]
source [file join $flow settings.tcl]

rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
    build_clock_tree {*}$args {*}$::clock_cluster_options
    if {!$::clock_gated_leaf_resize} return
    set smaller [[ord::get_db] findMaster $::clock_leaf_buffer]
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match clkbuf_leaf_* $name] && ![string match *_core_clk $name] && ![string match *_cfg_clk $name] &&
            [[$inst getMaster] getName] in $::clock_leaf_oversized} {
            $inst swapMaster $smaller
            incr resized
        }
    }
    puts "leaves behind the unit gates resized to $::clock_leaf_buffer: $resized"
}

source [file join $flow compact_cts.tcl]
