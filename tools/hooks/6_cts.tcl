# bounded skew, routing reserve included
lappend tree_options -max_skew 60
