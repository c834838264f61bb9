source flow/common.tcl
source $flow_dir/layout.tcl
source [file join [file dirname [info script]] path.tcl]
set out $::env(CORRELATION_OUT)

# As the finish stage times the tile before its reports
load_stage 6_final
read_parasitics 6_final
read_budgets
read_parasitics 6_final

report_accumulate "" $out/tile.txt
table_delays 1
report_accumulate "" $out/tile_tables.txt
