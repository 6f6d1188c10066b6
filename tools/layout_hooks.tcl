# Layout hooks for laypnr

# Turn on laypnr's cures of nets that neighbours may throw
# Without set_signoff_aim it cures resets, inputs of hardened blocks and
# wires over hardened blocks. The aim stays off, because it changes every
# step's timing and would part the flow's slack from sign-off's, and so do
# the cures that go by timing windows or by clocks out of step, which need it.
proc layout_settings {} {
  set_signoff_parts -noise_cures 1
}

# Run a command with laypnr's noise cures held off
# The flow repairs limits this way first, so that the cells of its own cure
# step can be listed apart.
proc without_noise_cures {command} {
  set_signoff_parts -noise_cures 0
  set status [catch {uplevel 1 $command} result options]
  set_signoff_parts -noise_cures 1
  return -options $options $result
}

# Bound the clock tree with laypnr's own options
# Its tree builder spends skew on timing unless -max_skew bounds it, and
# -max_sink_slew caps the slew at the registers' clock pins.
proc clock_tree_limits {} {
  return [list -max_sink_slew $::clock_sink_slew -max_skew $::clock_max_skew]
}

# Keep the routed design's other cells in place during the ECO's repairs
# laypnr's repair_timing moves cells along late paths and may place a crowded
# die again, which would throw away the wires around them.
proc eco_repair_options {} {
  return {-skip_cell_moves -skip_placing_again}
}

# Pad only the ends that miss the hold margin
# laypnr's hold repair also pads ends that meet the margin narrowly, against
# coupling that sign-off does not time, which added hundreds of cells.
proc hold_repair_options {} {
  return {-hold_missed_only}
}
