source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build_dir/detail_place.odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file $build_dir/route_trial_congestion.rpt

# overflow in the south band, where the crossbars sit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [open $build_dir/outline.txt]
set fields [read $outline]
close $outline
set band_top [dict get $fields datapath_top]
set band 0
set elsewhere 0
set markers 0
if {[file exists $build_dir/route_trial_congestion.rpt]} {
  set rpt [open $build_dir/route_trial_congestion.rpt]
  set overflow 0
  while {[gets $rpt line] >= 0} {
    if {[regexp {congestion:([0-9]+)} $line -> value]} { set overflow $value }
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      incr markers
      if {($y1 + $y2) / 2.0 < $band_top} { incr band $overflow } else { incr elsewhere $overflow }
    }
  }
  close $rpt
}
set record [open $build_dir/route_trial.txt w]
puts $record "layer adjustments $route_adjustments"
puts $record "congested gcell markers $markers"
puts $record [format "overflow below %.1f um (south band) %d, above %d" $band_top $band $elsewhere]
close $record
