source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $::env(CONGESTION_DB)

# A global route from scratch with the route stage's layers and
# adjustments. The detailed wires are left as they are, so the start and
# the ECO layout are measured alike.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
file delete $::env(CONGESTION_REPORT)
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
if {![file exists $::env(CONGESTION_REPORT)]} {
  set empty [open $::env(CONGESTION_REPORT) w]
  close $empty
}
puts "eco_congestion: global route of $::env(CONGESTION_DB) done"
