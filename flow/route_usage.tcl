source [file join [file dirname [info script]] common.tcl]
load_stage 6_2_groute
source $level_dir/route.tcl

# GLOBAL ROUTE
# The stage's own route, written out as guides
set_global_routing_layer_adjustment $::env(ROUTING_LAYERS) $layer_adjustment
set guides $build/reports/route_usage.guide
global_route -guide_file $guides -congestion_iterations $congestion_iterations

# GRID, TRACKS AND TILES
set block [ord::get_db_block]
set out [open $build/reports/route_usage.grid w]
set grid [$block getGCellGrid]
puts $out "gcell_x [$grid getGridX]"
puts $out "gcell_y [$grid getGridY]"
lassign [split $::env(ROUTING_LAYERS) -] bottom top
set tech [ord::get_db_tech]
set low [[$tech findLayer $bottom] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]
foreach tech_layer [$tech getLayers] {
  set level [$tech_layer getRoutingLevel]
  if {$level < $low || $level > $high} {
    continue
  }
  set tracks [$block findTrackGrid $tech_layer]
  puts $out "layer [$tech_layer getName] [$tech_layer getDirection] x [$tracks getGridX]"
  puts $out "layer [$tech_layer getName] [$tech_layer getDirection] y [$tracks getGridY]"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lrf_tile"} {
    set box [$inst getBBox]
    puts $out "tile [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
