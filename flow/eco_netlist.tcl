source [file join [file dirname [info script]] common.tcl]
source $level_dir/route.tcl

# The edited layout's function for the proof, without the scan outputs, which
# the stitched chains drive and the synthesized netlist does not
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
foreach port [[ord::get_db_block] getBTerms] {
  if {[string match scan_out* [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells [concat $::env(TAP_CELL) $fill_cells] $::env(ECO_NETLIST)
