# routed ECO, shared by the functional and the shift-mode stage

proc extract_corners {name {corners {slow fast}}} {
  global platform_dir build_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  if {![llength $corners]} { read_spef $build_dir/$name.spef }
  foreach corner $corners { read_spef -corner $corner $build_dir/$name.spef }
}

proc cells_as_routed {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Every net on a new, resized or moved cell loses its wires, so that the
# router joins it afresh.
proc route_again {block before stage} {
  global build_dir min_routing_layer max_routing_layer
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
    -output_drc $build_dir/${stage}_drc.rpt -verbose 1
}
