set build $::env(STAGE_DIR)
set level_dir $::env(LEVEL_DIR)
set flow_dir [file dirname [info script]]

# A failed check ends the stage with a non-zero exit, so make stops there
proc fail {message} {
  puts stderr "FLOW-ERROR: $message"
  exit 1
}

proc read_libraries {} {
  define_corners ss ff
  foreach file $::env(LIBS_SS) {
    read_liberty -corner ss $file
  }
  foreach file $::env(LIBS_FF) {
    read_liberty -corner ff $file
  }
}

# A query that matches nothing fails the read, so a constraint that names a
# port or cell the netlist lacks never goes unnoticed.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query strict_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        fail "constraint query 'QUERY $args' matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach query $queries {
    rename $query {}
    rename strict_$query $query
  }
  if {$status} {
    fail "reading $file: $message"
  }
}

proc layer_settings {} {
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  source $::env(RC_TCL)
  set_dont_use $::env(DONT_USE)
}

proc load_stage {name} {
  read_libraries
  read_db $::build/$name.odb
  read_constraints $::env(SDC_FUNC)
  layer_settings
}

# The DEF is written first, so an .odb on disk always has its DEF beside it.
proc save_stage {name} {
  write_def $::build/$name.def
  write_db $::build/$name.odb
}

proc report_to {file script} {
  with_output_to_variable text $script
  set channel [open $::build/reports/$file w]
  puts $channel $text
  close $channel
}
