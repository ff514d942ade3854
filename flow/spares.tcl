# Spare cell groups for metal-only changes. Every cell of a group is named
# spare_<region>_<group>_<kind>_<index>, and scripts after the flow find the
# groups by that prefix.

# cells of a group, by kind: master and count in a unit group and in an ECO group
# The kit has no 2:1 multiplexer, so the mux is an AO22 whose select inverter
# is wired to it in advance. Spare flops are LVT, as repair keeps the
# design's flops.
set spare_cells {
  flop   SDFHx1_ASAP7_75t_L  2  2
  nand2  NAND2x1_ASAP7_75t_L 4  5
  nor2   NOR2x1_ASAP7_75t_L  4  6
  inv    INVx1_ASAP7_75t_L   6 11
  aoi21  AOI21x1_ASAP7_75t_L 1  2
  oai21  OAI21x1_ASAP7_75t_L 1  2
  aoi22  AOI22x1_ASAP7_75t_L 1  1
  oai22  OAI22x1_ASAP7_75t_L 1  1
  mux    AO22x1_ASAP7_75t_L  1  1
  muxinv INVx1_ASAP7_75t_L   1  1
  buf    BUFx2_ASAP7_75t_L   2  2
}
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_tie_high TIEHIx1_ASAP7_75t_L
# Inputs of these kinds are tied high, so that the group's TIEHI keeps a
# load through scan stitching and a constant one stays at hand.
set spare_high_kinds {nor2 oai21 oai22}

# groups by unit: region, instance prefix, group kinds, and the register by
# which the ECO groups stand
# ECO 1 and the derivative's grant fix change the segmenters' packet ageing
# and the payload arbiter's grant, so those units get ECO groups by the
# packet_aged and owner registers.
proc spare_regions {block} {
  set lanes {}
  foreach inst [$block getInsts] {
    if {[regexp {^g_lane\\\[([0-9]+)\\\]\.} [$inst getName] -> lane] && $lane ni $lanes} { lappend lanes $lane }
  }
  set regions [list {intake u_intake. unit {}} {prefetch u_prefetch. unit {}} {req_arb u_req_arb. unit {}} \
    {pl_arb u_pl_arb. {unit eco eco} owner}]
  foreach lane [lsort -integer $lanes] {
    lappend regions [list segmenter$lane "g_lane\\\[$lane\\\].u_lane.u_segmenter." {unit eco eco} packet_aged]
    lappend regions [list align$lane "g_lane\\\[$lane\\\].u_lane.u_align." unit {}]
  }
  return $regions
}

proc spare_summary {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create]
  set area 0.0
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_([0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> region group kind]} continue
    dict incr counts $kind
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {"$region $group" ni $groups} { lappend groups "$region $group" }
  }
  set cells [tcl::mathop::+ 0 {*}[dict values $counts]]
  puts [format "spares: %d groups, %d cells, %d flops, %.2f um2" [llength $groups] $cells [dict get $counts flop] $area]
  puts "spares: cells by kind: [lsort -stride 2 $counts]"
}

# (a) insert the groups, unplaced, after the scan swap
proc spare_insert {} {
  global spare_cells spare_tie_low spare_tie_high spare_high_kinds
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set clock [[$block findBTerm clk] getNet]
  if {$scan_enable eq "NULL" || $clock eq "NULL"} { error "spares: no scan_en or clk net" }

  foreach entry [spare_regions $block] {
    lassign $entry region prefix kinds
    set group 0
    foreach group_kind $kinds {
      set base spare_${region}_$group
      set low [odb::dbNet_create $block ${base}_low]
      set high [odb::dbNet_create $block ${base}_high]
      [[odb::dbInst_create $block [$db findMaster $spare_tie_low] ${base}_tielo_0] findITerm L] connect $low
      [[odb::dbInst_create $block [$db findMaster $spare_tie_high] ${base}_tiehi_0] findITerm H] connect $high

      foreach {kind master_name unit_count eco_count} $spare_cells {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} { error "spares: no master $master_name" }
        set tie [expr {$kind in $spare_high_kinds ? $high : $low}]
        set count [expr {$group_kind eq "eco" ? $eco_count : $unit_count}]
        for {set index 0} {$index < $count} {incr index} {
          set inst [odb::dbInst_create $block $master ${base}_${kind}_$index]
          if {$kind eq "flop"} {
            [$inst findITerm CLK] connect $clock
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm D] connect $low
            continue
          }
          foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
            [$inst findITerm [$mterm getName]] connect $tie
          }
        }
      }

      # mux: Y = S ? B2 : A2, with S on B1 and on the inverter, whose output drives A1
      set select [odb::dbNet_create $block ${base}_mux_select_n]
      [[$block findInst ${base}_muxinv_0] findITerm Y] connect $select
      set mux [$block findInst ${base}_mux_0]
      [$mux findITerm A1] disconnect
      [$mux findITerm A1] connect $select
      incr group
    }
  }

  # A dont_touch flop would stop the clock tree builder.
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![string match SDFH* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  spare_summary $block
}

# (b) move each group next to its unit, after global placement
# A unit's centre is the centroid of its control registers (buses of at most
# 16 bits, so that wide data and storage do not pull it) within 20 um of the
# control register that has the most of them within 20 um. The unit group
# aims at the control register nearest that centre, and the ECO groups 5 um
# to either side of the unit's ECO register.
proc spare_move {members report} {
  global scan_master_prefix
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set reach [expr {20.0 * $dbu}]

  # cell area by 5 um bin, macros and their halos counted full
  set bin [expr {5 * $dbu}]
  set bin_area [expr {$bin * $bin}]
  set used [dict create]
  set macros {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set halo [expr {2 * $bin / 5}]
      lappend macros $box
      for {set x [expr {([$box xMin] - $halo) / $bin}]} {$x <= ([$box xMax] + $halo) / $bin} {incr x} {
        for {set y [expr {([$box yMin] - $halo) / $bin}]} {$y <= ([$box yMax] + $halo) / $bin} {incr y} {
          dict set used "$x $y" $bin_area
        }
      }
    } elseif {![string match spare_* [$inst getName]]} {
      dict incr used "[expr {[$box xCenter] / $bin}] [expr {[$box yCenter] / $bin}]" [expr {[$box dx] * [$box dy]}]
    }
  }

  foreach entry [spare_regions $block] {
    lassign $entry region prefix kinds anchor

    # control registers and the ECO register
    set buses [dict create]
    set registers {}
    set eco_register {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string first $prefix $name] != 0 || ![string match $scan_master_prefix* [[$inst getMaster] getName]]} continue
      set bus [regsub -all {\\\[[0-9]+\\\]|\$.*} [string range $name [string length $prefix] end] {}]
      set box [$inst getBBox]
      lappend registers [list $bus [$box xCenter] [$box yCenter]]
      dict incr buses $bus
      if {$anchor ne "" && $bus eq $anchor} { lappend eco_register [$box xCenter] [$box yCenter] }
    }
    set control [lmap register $registers { expr {[dict get $buses [lindex $register 0]] <= 16 ? [lrange $register 1 2] : [continue]} }]
    if {[llength $control] == 0} { error "spares: no control registers under $prefix" }
    if {$anchor ne ""} {
      if {$eco_register eq ""} { error "spares: no register $prefix$anchor" }
      set bits [expr {[llength $eco_register] / 2}]
      set eco_register [list [expr {[tcl::mathop::+ {*}[lmap {x y} $eco_register { set x }]] / $bits}] \
        [expr {[tcl::mathop::+ {*}[lmap {x y} $eco_register { set y }]] / $bits}]]
    }

    # densest neighbourhood, sampled at up to 400 registers
    set step [expr {max(1, [llength $control] / 400)}]
    set best {-1}
    for {set index 0} {$index < [llength $control]} {incr index $step} {
      lassign [lindex $control $index] x y
      set near [lmap point $control { expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $reach ? $point : [continue]} }]
      if {[llength $near] > [lindex $best 0]} { set best [list [llength $near] $near] }
    }
    set near [lindex $best 1]
    set centre_x [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 0 }]] / double([llength $near])}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap point $near { lindex $point 1 }]] / double([llength $near])}]
    set nearest [lindex [lsort -real -index 0 [lmap point $control { list [expr {hypot([lindex $point 0] - $centre_x, [lindex $point 1] - $centre_y)}] {*}$point }]] 0]

    set group 0
    set eco_side -1
    foreach group_kind $kinds {
      if {$group_kind eq "unit"} {
        lassign $nearest -> aim_x aim_y
      } else {
        lassign $eco_register aim_x aim_y
        set aim_x [expr {$aim_x + $eco_side * 5 * $dbu}]
        set eco_side [expr {-$eco_side}]
      }

      # The group moves to the emptiest bin within 8 um of its aim, so that
      # legalization pushes few cells of the unit aside.
      set cells [dict get $members "$region $group"]
      set row_width [expr {int(3.5 * $dbu)}]
      set width 0
      foreach inst $cells { incr width [[$inst getMaster] getWidth] }
      set best {}
      for {set x [expr {($aim_x - 8 * $dbu) / $bin}]} {$x <= ($aim_x + 8 * $dbu) / $bin} {incr x} {
        for {set y [expr {($aim_y - 8 * $dbu) / $bin}]} {$y <= ($aim_y + 8 * $dbu) / $bin} {incr y} {
          set centre_bin_x [expr {$x * $bin + $bin / 2}]
          set centre_bin_y [expr {$y * $bin + $bin / 2}]
          if {$centre_bin_x < [$core xMin] || $centre_bin_x > [$core xMax] || $centre_bin_y < [$core yMin] || $centre_bin_y > [$core yMax]} continue
          if {hypot($centre_bin_x - $aim_x, $centre_bin_y - $aim_y) > 8 * $dbu} continue
          set fill [expr {[dict exists $used "$x $y"] ? [dict get $used "$x $y"] : 0}]
          if {$best eq "" || $fill < [lindex $best 0]} { set best [list $fill $x $y $centre_bin_x $centre_bin_y] }
        }
      }
      if {$best ne ""} {
        lassign $best -> x y aim_x aim_y
        dict incr used "$x $y" [expr {$width * $row_height}]
      }
      set rows [expr {int(ceil(double($width) / $row_width))}]
      set left [expr {$aim_x - $row_width / 2}]
      set bottom [expr {$aim_y - $rows * $row_height / 2}]
      foreach box $macros {
        if {$left < [$box xMax] && $left + $row_width > [$box xMin] && $bottom < [$box yMax] && $bottom + $rows * $row_height > [$box yMin]} {
          set left [expr {$left < ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - $row_width - $dbu : [$box xMax] + $dbu}]
        }
      }
      set left [expr {[$core xMin] + int(round(double($left - [$core xMin]) / $site_width)) * $site_width}]
      set bottom [expr {[$core yMin] + int(round(double($bottom - [$core yMin]) / $row_height)) * $row_height}]
      set left [expr {max([$core xMin], min($left, [$core xMax] - $row_width))}]
      set bottom [expr {max([$core yMin], min($bottom, [$core yMax] - $rows * $row_height))}]
      set x $left
      set y $bottom
      foreach inst $cells {
        set cell_width [[$inst getMaster] getWidth]
        if {$x + $cell_width > $left + $row_width} {
          set x $left
          incr y $row_height
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x $cell_width
      }
      set group_x [expr {$left + $row_width / 2}]
      set group_y [expr {$bottom + $rows * $row_height / 2}]
      if {$report} {
        puts [format "spares: %s group %d (%s) at (%.2f, %.2f) um, %.2f um from the unit centre (%.2f, %.2f) um" \
          $region $group $group_kind [expr {double($group_x) / $dbu}] [expr {double($group_y) / $dbu}] \
          [expr {hypot($group_x - $centre_x, $group_y - $centre_y) / $dbu}] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
      }
      incr group
    }
  }
}

proc spare_place {} {
  global scan_master_prefix
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_([0-9]+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> region group]} {
      dict lappend members "$region $group" $inst
      # revision B reads its netlist without the dont_touch marks
      if {![string match $scan_master_prefix* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
  }
  if {[dict size $members] == 0} { error "spares: the netlist holds no spare groups" }
  spare_move $members 0

  # The groups are moved and legalized alone. Placing the other cells again
  # around the held groups took revision A's global route from 15 to 101
  # tracks of overflow and the derivative's from 18 to 16 (runs/stepping2.rst).
  spare_summary $block
}
