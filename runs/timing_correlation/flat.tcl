source checks/flat_timing.tcl
source [file join [file dirname [info script]] path.tcl]
report_accumulate "gen_column\\\[0\\\].u_tile_south/" $::env(CORRELATION_OUT)/flat.txt

# The same end in every tile
set channel [open $::env(CORRELATION_OUT)/flat_tiles.txt w]
foreach tile [get_cells * -filter "ref_name == lrf_tile"] {
  set escaped [string map {[ \\[ ] \\]} [get_full_name $tile]]
  set pin [get_pins "$escaped/u_force.accumulator\\\[63\\\]\$_DFFE_PP_/D"]
  puts $channel [format "%-28s %.1f" [get_full_name $tile] [get_property $pin slack_max]]
}
close $channel
