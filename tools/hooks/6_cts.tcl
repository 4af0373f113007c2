# bounded skew, routing reserve included, and leaves that may drive up to
# 55 ps edges, which takes a level out of the larger gated branches
lappend tree_options -max_skew 60 -max_slew 55
