# Outline
# The plan's "Large-cache derivative" derives the L at 52% from the derivative's netlist
set die_width 208.656
set die_height 130.410
set notch_x 125.280
set notch_y 71.820
set utilization 0.52
set utilization_band 0.02

# Macros
# Each cache pair is one bank's halves, half 0 mirrored on the west. Three pairs stand along the
# south edge from under the notch westwards, one in the arm west of the lookup inputs, and the
# tile pairs stand in the west column, one in the south part and one across the waist.
set cache_pairs {2 {162.000 4.32} 1 {112.212 4.32} 0 {62.424 4.32} 3 {47.682 71.28}}
set tile_pairs {{4.320 19.44} {4.320 58.32}}

# Clock tree
# The outline's stage sets the root tree's oversized leaves back to BUFx6f, which on this die
# left the tree's ends up to 45 ps after the mean at SS. The power recovery's clusters stay.
set clock_leaf_oversized {}
