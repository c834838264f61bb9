# The path arc by arc, with each arc's input slew and load, and the clock
# paths of launch and capture
proc report_accumulate {prefix file} {
  set from [get_pins "${prefix}u_force.u_rank17.q\\\[22\\\]\$_DFF_P_/CLK"]
  set to [get_pins "${prefix}u_force.accumulator\\\[63\\\]\$_DFFE_PP_/D"]
  if {[llength $from] != 1 || [llength $to] != 1} {
    puts stderr "CHECK-ERROR: the f_i accumulate path is not in the netlist"
    exit 1
  }
  report_checks -from $from -to $to -path_delay max -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 2 > $file
  report_parasitic_annotation >> $file
}
