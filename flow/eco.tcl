source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
read_db $build_dir/route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

# parasitics of the routed wires
proc extract_corners {name} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  read_spef -corner slow $build_dir/$name.spef
  read_spef -corner fast $build_dir/$name.spef
}
extract_corners route
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: routed, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# The ECO runs where setup fails or hold keeps less than its margin, which
# covers the difference between this extraction and sign-off's.
if {$setup_before >= 0 && $hold_before >= $eco_hold_margin} {
  puts "eco: nothing to mend"
  write_db $build_dir/eco.odb
  write_def $build_dir/eco.def
  file copy -force $build_dir/route.spef $build_dir/eco.spef
} else {
  # cells as routed
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # repair on the extracted wires
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement

  # Every net on a new, resized or moved cell loses its wires, so that the
  # router joins it afresh.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental

  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/eco_drc.rpt -verbose 1

  write_db $build_dir/eco.odb
  write_def $build_dir/eco.def

  extract_corners eco
  puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
}
