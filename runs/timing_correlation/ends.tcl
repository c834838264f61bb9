source $::env(PNR_HOOKS)
set tile_build $::env(TILE_BUILD)
set top $::env(CORRELATION_TOP)
set prefix [expr {$top eq "wrap" ? "u_tile/" : ""}]

proc write_ends {prefix file} {
  set channel [open $file w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e20} {
      puts $channel "[string range [get_full_name $pin] [string length $prefix] end] $slack"
    }
  }
  close $channel
}

# The same netlist, parasitics and constraints, with the tile as the top or
# as the one instance of a wrapper
define_corners ss
foreach file $::env(LIBS_SS) {
  read_liberty -corner ss $file
}
read_verilog $tile_build/6_final.v
if {$top eq "wrap"} {
  read_verilog [file join [file dirname [info script]] wrap.v]
}
link_design $top
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
if {$top eq "wrap"} {
  read_spef -corner ss -path u_tile $tile_build/6_final_ss.spef
} else {
  read_spef -corner ss $tile_build/6_final_ss.spef
}

table_delays 0
write_ends $prefix $::env(CORRELATION_OUT)/ends_${top}_term.txt
table_delays 1
write_ends $prefix $::env(CORRELATION_OUT)/ends_${top}_tables.txt
