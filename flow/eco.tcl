source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
read_db $build_dir/[stage_input eco_hold].odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source flow/port_buffers.tcl

set block [ord::get_db_block]

source flow/eco_route.tcl

# parasitics of the routed wires, as the fast-corner hold stage extracted them
read_spef -corner slow $build_dir/[stage_input eco_hold].spef
read_spef -corner fast $build_dir/[stage_input eco_hold].spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: routed, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# The ECO runs where setup or hold keeps less than its margin, which
# covers the difference between this extraction and sign-off's. It follows
# the fast-corner hold stage, so that setup that the padding cost is mended
# with both corners in view.
if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin} {
  puts "eco: nothing to mend"
  write_db $build_dir/eco.odb
  write_def $build_dir/eco.def
  file copy -force $build_dir/[stage_input eco_hold].spef $build_dir/eco.spef
  file copy -force $build_dir/[stage_input eco_hold]_drc.rpt $build_dir/eco_drc.rpt
} else {
  set before [cells_as_routed $block]

  # repair on the extracted wires
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  buffer_logic_ports
  detailed_placement
  check_placement

  route_again $block $before eco

  write_db $build_dir/eco.odb
  write_def $build_dir/eco.def

  extract_corners eco
  puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
}
