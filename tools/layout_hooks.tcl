# Layout tool hooks

# Bound the skew of the tree builder, which otherwise spends skew on timing.
proc clock_tree_options {} {
  return {-max_skew 0.15}
}

# The tool times a gate's inputs that carry one signal as switching
# together, which the sign-off's timer does not: flat timing turns that off,
# so that it reads the lanes' paths as their own sign-off does.
proc signoff_delay_model {} {
  set_joint_inputs 0
}
