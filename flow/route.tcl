source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
read_db $build_dir/[stage_input cts].odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $dont_use_cells
source flow/port_buffers.tcl

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin

# The setup repair is taken back whole where it cost hold slack. On revision B
# it reached +7 ps, was taken back, and left -182 ps. With hold padded first,
# setup is repaired once more.
if {[worst_slack -max] < -$route_setup_limit} {
  puts [format "route: setup WNS %.1f ps after the repairs, repaired again" [worst_slack -max]]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $route_hold_margin
}
buffer_logic_ports
detailed_placement
file delete $build_dir/route_congestion.rpt
global_route -end_incremental -allow_congestion -congestion_report_file $build_dir/route_congestion.rpt

proc overflow {report} {
  set total 0
  if {[file exists $report]} {
    set congestion [open $report]
    while {[gets $congestion line] >= 0} {
      if {[regexp {congestion:([0-9]+)} $line -> value]} { incr total $value }
    }
    close $congestion
  }
  return $total
}

set overflow [overflow $build_dir/route_congestion.rpt]

estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "route: global routes, setup WNS %.1f ps, hold WNS %.1f ps" $setup_slack $hold_slack]

# The detailed router runs only on a clean global route with setup close to
# met, because it cannot mend either and takes most of the run.
puts "route: global-route overflow $overflow tracks"
if {$overflow > $route_overflow_limit} { error "route: global route overflows by $overflow tracks" }
if {$setup_slack < -$route_setup_limit} { error "route: setup misses by [format %.1f [expr {-$setup_slack}]] ps on global routes" }

# detailed route
set_propagated_clock [all_clocks]
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/route_drc.rpt -verbose 1
check_antennas

write_db $build_dir/route.odb
write_def $build_dir/route.def
