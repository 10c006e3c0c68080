# Layout tool hooks

# Bound the skew of the tree builder, which otherwise spends skew on timing.
proc clock_tree_options {} {
  return {-max_skew 0.15}
}
