# Layout hooks for laypnr

# Leave out laypnr's cures of nets that neighbours may throw
# Its repair buffers nets into and over hardened blocks against crosstalk,
# which sign-off does not time. In the top's route stage of release 1.1 that
# took 2,143 buffers on 1,444 nets.
proc layout_settings {} {
  set_signoff_parts -noise_cures 0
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
