source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build_dir/[stage_input floorplan].odb
read_sdc $func_sdc

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, sparse straps on M5 to M7 and a full mesh on M8 and M9,
# whose straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} strap [list $m5_strap $m6_strap $m7_strap $m8_strap $m9_strap] {
  lassign $strap strap_width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cuts at the default pitch break the via spacing rules of the
# deck, so both connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The SRAMs carry their supply on M4 bars. Dense M5 straps over each macro
# join those bars to the core grid's M6 straps, which repeat every 5.4 um so
# that the 6 um region caches meet both nets. The grid's halo stays inside the
# rows' own, or the rails next to a macro get no via.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [join $macro_masters |] -halo $macro_grid_halo
lassign $macro_strap strap_width pitch offset
add_pdn_stripe -grid memories -layer M5 -width $strap_width -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# short straps where rows end at a macro far from the net's next strap
# Copies the lower end of a core strap, with its via stacks, to another x:
# a strap of the same width from the strap's own lower end up to y_top, with
# a via at every rail and strap of the net that it crosses below y_top.
proc add_supply_stub {net_name x_ref x_new y_top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set ref [expr {round($x_ref * $dbu)}]
  set dx [expr {round($x_new * $dbu) - $ref}]
  set top [expr {round($y_top * $dbu)}]
  set strap {}
  set copies 0
  foreach box [$swire getWires] {
    if {([$box xMin] + [$box xMax]) / 2 != $ref} continue
    set yc [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box isVia]} {
      if {$yc > $top} continue
      odb::dbSBox_create $swire [$box getBlockVia] [expr {$ref + $dx}] $yc [$box getWireShapeType]
      incr copies
    } elseif {[$box yMax] - [$box yMin] > [$box xMax] - [$box xMin]} {
      lappend strap $box
    } elseif {$yc <= $top} {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax] [$box getWireShapeType]
      incr copies
    }
  }
  if {![llength $strap]} { error "supply stub: no upright strap of $net_name at x = $x_ref" }
  # the strap's lowest piece
  set box [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $strap] 0]
  if {[$box yMin] >= $top} { error "supply stub: the strap of $net_name at x = $x_ref starts above $y_top um" }
  odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] $top [$box getWireShapeType]
  if {$copies == 0} { error "supply stub: no via below $y_top um on the strap of $net_name at x = $x_ref" }
  puts "supply stub: $net_name on [[$box getTechLayer] getName] at x = $x_new um from y = [expr {[$box yMin] / double($dbu)}] to $y_top um, $copies vias and patches"
}
foreach stub $supply_stubs { add_supply_stub {*}$stub }

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
