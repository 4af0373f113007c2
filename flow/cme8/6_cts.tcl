# leaf clusters of 64 sinks within 80 um: with 32 within 60 um, which serve
# cme, the tree of cme8 reached 408.8 ps and 80.5 ps of skew, against 374.4 ps
# and 61.3 ps
foreach {option value} {-sink_clustering_size 64 -sink_clustering_max_diameter 80} {
  lset tree_options [expr {[lsearch -exact $tree_options $option] + 1}] $value
}
