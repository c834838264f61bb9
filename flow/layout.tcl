# Options and steps that only the place-and-route tool has
source $::env(PNR_HOOKS)

# Once the tree stands, the budgets count from the registers' mean clock
# arrival on the parasitics at hand. A load from the constraints is timed
# wrongly until the parasitics are read again, so callers renew them after.
proc read_budgets {} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)
}

proc read_parasitics {stage} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::build/${stage}_$corner.spef
  }
}

# Slew and load are repaired with scan_en released, as at placement, so that
# its tree is kept within the limits. Setup and hold are repaired in the
# functional mode, which times the scan links too.
proc repair_stage {} {
  pnr_settings
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $::setup_margin
  with_hold_cells {
    with_port_hold_times [placed_port_hold_times] {
      # A level may first pad some short paths where only they run
      if {[info procs repair_hold_branches] ne ""} {
        repair_hold_branches $::hold_margin
      }
      repair_timing -hold -hold_margin $::hold_margin {*}[hold_setup_floor] {*}[pnr_options repair_hold]
    }
  }

  # A level may move some of the repair's cells before they are legalized
  if {[info procs after_repair] ne ""} {
    after_repair
  }
}

# A level may keep a floor of setup slack that hold repair must not take
proc hold_setup_floor {} {
  if {[info exists ::hold_setup_margin]} {
    return [list -setup_margin $::hold_setup_margin]
  }
  return {}
}

# A level may have hold repaired at some inputs for data earlier than their
# constraints give, as port_hold_min {PORTS PS ...}, and may give the repairs
# before routing times of their own as placed_port_hold_min. The constraints
# are read again afterwards.
proc with_port_hold_times {args} {
  set script [lindex $args end]
  set times [expr {[llength $args] > 1 ? [lindex $args 0] : [port_hold_times]}]
  if {![llength $times]} {
    uplevel 1 $script
    return
  }
  foreach {ports time} $times {
    set_input_delay {*}$::outside -min $time [get_ports $ports]
  }
  uplevel 1 $script
  read_budgets
}

proc port_hold_times {} {
  if {[info exists ::port_hold_min]} {
    return $::port_hold_min
  }
  return {}
}

proc placed_port_hold_times {} {
  if {[info exists ::placed_port_hold_min]} {
    return $::placed_port_hold_min
  }
  port_hold_times
}

# The kit's delay cells are barred with the other weak cells, and a level may
# free them for hold repair alone, so that no setup repair picks them.
proc with_hold_cells {script} {
  set cells [expr {[info exists ::hold_cells] ? [get_lib_cells $::hold_cells] : {}}]
  if {[llength $cells]} {
    unset_dont_use $cells
  }
  uplevel 1 $script
  if {[llength $cells]} {
    set_dont_use $cells
  }
}

proc worst_slack {delay scene} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1
  }
  if {![regexp {(-?[0-9.]+)\s*$} $text -> slack]} {
    fail "no $delay path at $scene"
  }
  return $slack
}

# SLVT cells leak most, so their share is held to the synthesis limit
proc check_slvt {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / $cells}]
  if {$share > $::env(SLVT_MAX_PCT)} {
    fail [format "SLVT share %.1f%% exceeds %s%%" $share $::env(SLVT_MAX_PCT)]
  }
  return $share
}

# The router accepts a route with overflow and lists the crowded gcells in its
# congestion report, so the stage sums them itself.
proc route_globally {args} {
  set file $::build/reports/congestion.rpt
  file delete $file
  global_route -congestion_report_file $file {*}$args
  set overflow 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[regexp {congestion:(\d+)} $line -> amount]} {
        incr overflow $amount
      }
    }
    close $channel
  }
  if {$overflow > 0} {
    fail "global route overflows by $overflow tracks, see $file"
  }
}
