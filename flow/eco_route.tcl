source [file join [file dirname [info script]] common.tcl]
source $flow_dir/layout.tcl
source $level_dir/route.tcl
set start [clock milliseconds]
set base [file rootname $::env(ECO_DEF_OUT)]
if {[file normalize $::env(ECO_DEF_OUT)] eq [file normalize $::env(ECO_DEF_IN)]} {
  fail "ECO_DEF_OUT must not be the input $::env(ECO_DEF_IN)"
}
file delete $::env(ECO_DEF_OUT) ${base}_rejected.def

set channel [open $::env(ECO_NETS)]
set touched [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
close $channel
if {![llength $touched]} {
  fail "no nets in $::env(ECO_NETS)"
}

# SCRATCH DESIGN
# The router moves routed neighbours, clock trunks included, to make way, and
# FIXED wires stall it. Every net that the ECO leaves alone is therefore made
# special here, with its shapes as special wires, so that it is an obstacle
# only. This design is thrown away: its DEF gives the touched nets' wiring.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)

# Names may come as the DEF writes them, with escaped brackets
set names {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    fail "touched net $name is not in $::env(ECO_DEF_IN)"
  }
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    fail "touched net $name is special or still has wiring"
  }
  lappend names [$net getName]
}
set touched [lsort -unique $names]

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held $held nets as special wiring, routing [llength $touched]"

# ROUTE
set_global_routing_layer_adjustment $::env(ECO_ROUTING_LAYERS) $layer_adjustment
set congestion ${base}_congestion.rpt
file delete $congestion
if {[catch {global_route -congestion_report_file $congestion} message]} {
  fail "global route of the touched nets stopped: $message"
}
if {[file exists $congestion]} {
  set channel [open $congestion]
  set overflow [regexp -all -line {congestion:\d+} [read $channel]]
  close $channel
  if {$overflow} {
    fail "global route of the touched nets overflows in $overflow places, see $congestion"
  }
}
set route_start [clock milliseconds]
set markers ${base}_route_drc.rpt
if {[catch {detailed_route -output_drc $markers -verbose 1} message]} {
  fail "detailed route of the touched nets stopped: $message"
}
set route_time [expr {([clock milliseconds] - $route_start) / 1000.0}]

set channel [open $markers]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set faults [wiring_faults]
set router_def ${base}_router.def
write_def $router_def

# SPLICE
# Only the touched nets' statements are taken from the router's DEF, into a
# copy of the input; the check then holds every other part of the copy to
# the input.
set status [catch {
  exec python3 $flow_dir/eco_def.py splice --source $::env(ECO_DEF_IN) --routed $router_def \
    --nets $::env(ECO_NETS) --out $::env(ECO_DEF_OUT)
} splice_report]
regsub {\n?child process exited abnormally$} $splice_report {} splice_report
set total_time [expr {([clock milliseconds] - $start) / 1000.0}]

set report [open ${base}_route.txt w]
puts $report "input $::env(ECO_DEF_IN)"
puts $report "output $::env(ECO_DEF_OUT)"
puts $report $splice_report
puts $report "router violations $violations"
puts $report "wiring faults $faults"
puts $report [format "detailed route %.1f s" $route_time]
puts $report [format "total %.1f s" $total_time]
close $report
puts $splice_report

# A result that fails is kept for a look under another name
if {($violations || $faults) && [file exists $::env(ECO_DEF_OUT)]} {
  file rename $::env(ECO_DEF_OUT) ${base}_rejected.def
}
if {$violations} {
  fail "$violations router violations, see $markers"
}
if {$faults} {
  fail "$faults wiring faults on the touched nets"
}
if {$status} {
  fail "the spliced DEF does not hold the input, see ${base}_route.txt"
}
