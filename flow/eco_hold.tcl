source flow/settings.tcl
set_thread_count $threads

# Hold at the fast corner in a session of its own. With both corners loaded,
# the port delays count from a register picked by its slow-corner arrival,
# which sits 5 ps off the fast corner's mean, and port paths then read hold
# that much better than sign-off reads it.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs FF] { read_liberty $lib }
read_db $build_dir/[stage_input route].odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

source flow/eco_route.tcl

# parasitics of the routed wires
extract_corners [stage_input route] {}
set hold_before [worst_slack -min]
puts [format "eco_hold: fast corner alone, hold WNS %.1f ps" $hold_before]
report_checks -path_delay min -group_path_count 5 -format end

if {$hold_before >= $eco_hold_margin} {
  puts "eco_hold: nothing to mend"
  write_db $build_dir/eco_hold.odb
  write_def $build_dir/eco_hold.def
  file copy -force $build_dir/[stage_input route].spef $build_dir/eco_hold.spef
  file copy -force $build_dir/[stage_input route]_drc.rpt $build_dir/eco_hold_drc.rpt
} else {
  set before [cells_as_routed $block]

  global_route -start_incremental
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement

  route_again $block $before eco_hold

  write_db $build_dir/eco_hold.odb
  write_def $build_dir/eco_hold.def

  extract_corners eco_hold {}
  puts [format "eco_hold: after, hold WNS %.1f ps" [worst_slack -min]]
}
