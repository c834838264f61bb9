# OPTIONS
# laypnr's own options, which the stage scripts add to OpenROAD's commands
proc pnr_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # The tree builder spends skew on setup unless -max_skew bounds it. It
      # also copies the buffers that a level placed in the clock net, unless
      # -no_gate_clones forbids it.
      set options [list -max_skew $::clock_skew_limit]
      if {[info exists ::clock_cells_kept] && $::clock_cells_kept} {
        lappend options -no_gate_clones
      }
      return $options
    }
  }
  return {}
}

# SETTINGS
# laypnr's own settings, which each repair applies once the level's settings
# are read. Its repair buffers nets into and over hardened blocks against
# crosstalk, which no limit asks for. At the unit's global route that took
# 6,900 buffers (RSZ-9972), so a level with blocks turns it off.
proc pnr_settings {} {
  if {[info exists ::block_noise_repair] && !$::block_noise_repair} {
    set_signoff_parts -noise_cures 0
  }
}
