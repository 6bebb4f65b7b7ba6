# Router options for the clock tree

# Bound the skew, since the tree builder otherwise spends it on timing
proc clock_tree_limits {skew} {
  list -max_skew $skew
}

# Keep nets to a range of routing layers
proc keep_nets_on_layers {nets layers} {
  set_net_routing -layers $layers [get_nets $nets]
}
