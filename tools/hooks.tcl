# OPTIONS
# laypnr's own options, which the stage scripts add to OpenROAD's commands
proc pnr_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # The tree builder spends skew on setup unless -max_skew bounds it
      return [list -max_skew $::clock_skew_limit]
    }
  }
  return {}
}
