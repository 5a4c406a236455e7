# OPTIONS OF THE LAYOUT TOOL
# The flow scripts call these where the layout tool takes options that
# OpenROAD lacks. Another tool gets empty lists.

# The tree builder spends skew on data slack unless -max_skew bounds it.
proc tool_cts_options {max_skew} {
  return [list -max_skew $max_skew]
}

# The abstract keeps the shapes of sparse layers and closes busy ones but for
# a band of this width along the edges.
proc tool_abstract_options {edge_band} {
  return [list -edge_detail $edge_band]
}

# Set and reset arcs that the timer leaves out of timing still get their
# delays in the SDF, rather than zero.
proc tool_sdf_options {} {
  return -compute_unused_arcs
}
