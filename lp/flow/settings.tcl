# Gate merging
# Register-group gates on one enable may be merged after placement, up to this many registers
# behind one gate, into the cell named here. Gates whose enable reads a register or port named
# by a pattern (the coverage mask and the pass bits behind it), or whose enable has less setup
# slack at placement, in ps, keep their own gate. At 14 and 28 registers the tree builder
# answered with 190 to 360 buffers and a later tree, so merging is off (0).
set merge_max_registers 0
set merge_keep_registers {*mask*}
set merge_min_enable_slack 120
set merge_gate_cell ICGx2_ASAP7_75t_L

# Clock tree
# The cluster span was set on the fixed placement by building the tree at 30 to 60 um, and
# taken where the mean insertion came back to release 1.3's with the fewest buffers.
set clock_cluster_options {-sink_clustering_max_diameter 40 -sink_clustering_size 20}
# Leaves behind the unit gates keep the builder's sizes. Set back to the smaller leaf (1), those
# branches came later and took 300 more hold buffers
set clock_gated_leaf_resize 0

# Downsizing after routing, in ps
# Cells on paths with more setup slack at SS than this step down one size where every path
# through them keeps it. Cells within the hold limit at either corner keep their size.
set downsize_min_slack 100
set downsize_min_hold 20
