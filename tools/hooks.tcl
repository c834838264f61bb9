# OPTIONS
# laypnr's own options, which the stage scripts add to OpenROAD's commands
proc pnr_options {command} {
  switch -- $command {
    clock_tree_synthesis {
      # The tree builder spends skew on setup unless -max_skew bounds it. It
      # also copies the buffers that a level placed in the clock net, unless
      # -no_gate_clones forbids it.
      set options [list -max_skew $::clock_skew_limit]
      # The tree builder aims at the libraries' slew unless -max_slew eases it
      if {[info exists ::clock_slew_aim]} {
        lappend options -max_slew $::clock_slew_aim
      }
      if {[info exists ::clock_cells_kept] && $::clock_cells_kept} {
        lappend options -no_gate_clones
      }
      return $options
    }
    repair_hold {
      # Without -hold_missed_only the repair also pads ends that already
      # meet the margin, to keep slack in hand.
      if {[info exists ::hold_pad_met] && !$::hold_pad_met} {
        return -hold_missed_only
      }
    }
    write_sdf {
      # Arcs that timing leaves out, such as those from pins held by the case
      # analysis, are otherwise written as 0 (STA-3199, 478 rows on the tile).
      return -compute_unused_arcs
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

# ROUTED REPAIR
# laypnr repairs a routed layout on its own extraction, routes and extracts
# again in rounds, and takes back a round that loses. The level's margins
# count on top of the timing it reads, and its hold repair keeps the level's
# floor of setup slack, as at the earlier stages.
proc repair_routed {markers} {
  with_hold_cells {
    repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::routed_hold_margin \
      -hold_args [concat [pnr_options repair_hold] [hold_setup_floor]] \
      -extract_args [list -ext_model_file $::env(RCX_RULES)] \
      -route_args [list -output_drc $markers]
  }
}

# WIRING CHECK
# laypnr's check_wiring traces each routed net by its metal alone and counts
# opens, dead ends, rings and joints
proc wiring_faults {} {
  return [check_wiring]
}

# TABLE DELAYS
# laypnr adds a delay at a gate whose inputs it takes to switch together
# (set_joint_inputs, on by default), and it picks those gates differently for
# the tile alone and for the tile as an instance under the unit. The sign-off
# timer has no such term. Reports and the flat check therefore read the Liberty
# tables alone, while the repairs keep the term as margin.
proc table_delays {on} {
  set_joint_inputs [expr {$on ? 0 : 1}]
}
