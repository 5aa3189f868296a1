# B0 ECO settings

# Targets
set b0_hold_uncertainty 10
set b0_data_slew 80

# Change budget of a tile
set change_share 0.04
set max_move 5

# Repair margins
# Slew repair keeps 10% in hand because rerouted nets come out longer than their
# global routes.
set eco_slew_margin 10
# Hold is repaired 6 ps past the B0 uncertainty, because hold inside a block can
# read 4 to 6 ps worse in flat timing than in the block alone.
set eco_hold_margin 6
# The top keeps the A0 top's 13 ps of hold in hand, its margin of 8 ps over 5 ps of
# uncertainty, since no block's flat timing adds to it.
set top_hold_margin 3
