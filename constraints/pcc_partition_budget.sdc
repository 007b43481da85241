# Port budget common to both partitions on clk

# Every path between two partitions runs from a port register in one, through
# the top's wire, to a port register in the other. Of the 870 ps we first set
# aside 215: 30 for setup uncertainty, 40 for the capturing flop's setup and 145
# for skew and OCV between the two partitions' clock trees. Of the remaining
# 655 ps the launching partition gets 180, the top's wire 295 and the capturing
# partition 180. The partitions keep their 180 ps from the 943 ps grade,
# because their port paths are the tight ones, and the top's wire gives up
# 75 ps (73 from the period and 2 to the larger skew share). Both delays below
# count from the mean clock arrival at this partition's port registers, so the
# skew between the trees is carried outside.
# The minimum delays are 0, because hold between partitions is closed on the
# flat design at the fast corner.
set launch_share 180
set top_wire 295
set capture_share 180
set capture_setup 40
set tree_skew 145

# An input arrives after the launching partition and the wire, and the
# launching tree may run up to tree_skew behind ours. The uncertainty and the
# flop's own setup, which the timer adds, leave the capture share (620 ps in).
set budget_input [expr {$launch_share + $top_wire + $tree_skew}]

# An output must also cover the wire, the capturing partition and its setup, and
# the capturing tree may run up to tree_skew ahead of ours (660 ps out).
set budget_output [expr {$top_wire + $capture_share + $capture_setup + $tree_skew}]
