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

# short straps at the west end of the bottom rows
# A stub copies the lower end of the net's nearest M5 strap that reaches the
# bottom row within one strap pitch east of the row end, with its via stacks,
# up to the top of the net's first M6 strap. Its west edge stands gap um inside
# the row end.
proc add_supply_stub {net_name gap} {
  global m5_strap
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set wires [$swire getWires]

  # bottom rows: the longest row at the core's foot
  set foot [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
  set row_length 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $foot && [$box dx] > $row_length} {
      set row_length [$box dx]
      set row_end [$box xMin]
      set row_top [$box yMax]
    }
  }
  set row_um [expr {$row_end / double($dbu)}]

  # first M6 strap across the row end
  set top {}
  foreach box $wires {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
    if {[$box xMin] > $row_end || [$box xMax] < $row_end || [$box yMax] <= $foot} continue
    if {$top eq {} || [$box yMax] < $top} {
      set top [$box yMax]
      set m6_end [$box xMax]
    }
  }
  if {$top eq {}} {
    error "supply stub: no M6 strap of $net_name crosses the west end of the bottom rows at x = $row_um um"
  }

  # nearest M5 strap within a pitch east of the row end, and its lowest piece
  set reach [expr {round([lindex $m5_strap 1] * $dbu)}]
  set ref {}
  foreach box $wires {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box dy] <= [$box dx]} continue
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre <= $row_end || $centre > $row_end + $reach || [$box yMin] >= $row_top} continue
    if {$ref eq {} || $centre < $ref || ($centre == $ref && [$box yMin] < [$strap yMin])} {
      set ref $centre
      set strap $box
    }
  }
  if {$ref eq {}} {
    error "supply stub: no M5 strap of $net_name within [lindex $m5_strap 1] um east of the bottom rows' west end at x = $row_um um reaches the bottom row"
  }
  set layer [$strap getTechLayer]
  set half [expr {[$strap dx] / 2}]
  set bottom [$strap yMin]
  set new [expr {$row_end + round($gap * $dbu) + $half}]
  puts [format "supply stub: bottom rows from x = %.3f um, nearest M5 %s strap east of them at x = %.3f um from y = %.3f um, first M6 %s strap up to y = %.3f um" \
    $row_um $net_name [expr {$ref / double($dbu)}] [expr {$bottom / double($dbu)}] $net_name [expr {$top / double($dbu)}]]

  # room for the stub
  if {$new + $half >= $ref - $half || $new + $half > $m6_end} {
    error [format "supply stub: a %s stub at x = %.3f um would meet the strap at x = %.3f um or pass the end of the M6 strap" \
      $net_name [expr {$new / double($dbu)}] [expr {$ref / double($dbu)}]]
  }
  foreach other [$block getNets] {
    if {$other eq $net} continue
    foreach other_swire [$other getSWires] {
      foreach shape [$other_swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $layer} continue
        if {[$shape xMax] <= $new - $half || [$shape xMin] >= $new + $half} continue
        if {[$shape yMax] <= $bottom || [$shape yMin] >= $top} continue
        error [format "supply stub: a %s stub at x = %.3f um would short %s on %s" \
          $net_name [expr {$new / double($dbu)}] [$other getName] [$layer getName]]
      }
    }
  }

  # vias and patches below the top, then the stub
  set dx [expr {$new - $ref}]
  set copies 0
  foreach box $wires {
    if {([$box xMin] + [$box xMax]) / 2 != $ref} continue
    set yc [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box isVia]} {
      if {$yc > $top} continue
      odb::dbSBox_create $swire [$box getBlockVia] $new $yc [$box getWireShapeType]
      incr copies
    } elseif {[$box dy] <= [$box dx] && $yc <= $top} {
      odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax] [$box getWireShapeType]
      incr copies
    }
  }
  if {$copies == 0} { error "supply stub: the $net_name strap at x = [expr {$ref / double($dbu)}] um has no via below the top" }
  odb::dbSBox_create $swire $layer [expr {[$strap xMin] + $dx}] $bottom [expr {[$strap xMax] + $dx}] $top [$strap getWireShapeType]
  puts [format "supply stub: %s on %s at x = %.3f um from y = %.3f to %.3f um, %d vias and patches" \
    $net_name [$layer getName] [expr {$new / double($dbu)}] [expr {$bottom / double($dbu)}] [expr {$top / double($dbu)}] $copies]
}
foreach stub $supply_stubs { add_supply_stub {*}$stub }

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
