source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_verilog $netlist
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell area of the scan-inserted netlist
# Flops are counted at the area of their scan twin, which the next stage puts in.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} [$master getName] -> size vt]} {
    set twin [[ord::get_db] findMaster $scan_master_prefix$size$vt]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# outline
set free_area [expr {$die_width * $die_height_b - $macro_area}]
set width $die_width
set height_a $die_height_a
set height_b $die_height_b
set height [expr {$revision eq "B" ? $height_b : $height_a}]
set rows_a [expr {int(round($height_a / $row_height))}]
set sites [expr {int(round($width / $site_width))}]
set free_name [expr {$revision eq "DEEP" ? "the" : "B's"}]
puts [format "outline: cells %.1f um2, macros %.1f um2, %.1f%% of %s free area %.1f um2" $cell_area $macro_area [expr {100.0 * $cell_area / $free_area}] $free_name $free_area]
puts [format "outline: A %.3f x %.3f um, B %.3f x %.3f um, revision %s" $width $height_a $width $height_b $revision]

# The core stands a little inside the die, so that no rail reaches the edge
# and only the M9 straps become supply pins.
set core_right [expr {$width - $core_margin}]
set core_top [expr {$height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list $core_margin $core_margin $core_right $core_top] -site asap7sc7p5t

# the kit's track grid
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer

# macros by master, in name order
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}
proc snap {value grid} { expr {round($value / $grid) * $grid} }
# Macro origins go down to the macro grid, which is both the row pitch and the
# M4 track pitch, so that every M4 pin lies on a track. The router finds no
# access to a pin between tracks.
# In x the pin column sits a quarter of an M5 pitch off the track grid (M5 pitch
# 0.048 um from 0.012 um). Banks whose pins were centred on an M5 track, or
# six nm from it, left over a thousand spacing faults and shorts at their pins
# after detailed routing, and those twelve nm off routed clean.
proc place {name x y orient {pin_offset 0.25}} {
  global macro_grid m5_pitch m5_offset
  set y [expr {floor($y / $macro_grid + 1e-6) * $macro_grid}]
  set inst [[ord::get_db_block] findInst $name]
  set width [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set pin_centre [expr {$orient eq "MY" ? $width - 0.012 : 0.012}]
  set target [expr {$m5_offset + $pin_offset * $m5_pitch}]
  set x [expr {round(($x + $pin_centre - $target) / $m5_pitch) * $m5_pitch + $target - $pin_centre}]
  place_macro -macro_name $name -location [list [format %.3f $x] $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
}
# The derivative's request-info banks share the prefetch banks' master and
# are told apart by name.
set banks [lsearch -all -inline -not [macros_of fakeregfile_128x64] *u_req_info*]
set requests [lsearch -all -inline [macros_of fakeregfile_128x64] *u_req_info*]
set contexts [macros_of fakeregfile_32x46]
set regions [macros_of fakeram7_64x28]
set pages [macros_of fakeram_256x64]
set lanes [llength $pages]
if {[llength $banks] != 16 || [llength $contexts] != 4 || $lanes ni {2 4} || [llength $regions] != 4 * $lanes} {
  error "floorplan: expected 16 banks, 4 contexts and 2 or 4 lanes of 4 region caches, found [llength $banks], [llength $contexts], $lanes and [llength $regions]"
}
if {[llength $requests] ni [list 0 [expr {4 * $lanes}]]} {
  error "floorplan: expected 4 request-info banks a lane, found [llength $requests] for $lanes lanes"
}
proc size_of {master} {
  set master [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# prefetch banks
# Eight pairs below B's north edge, each MY and R0 around a channel that faces
# both pin edges. The centre gap takes the clock entry and the north ports.
# The channel is as wide as the outline allows, up to its planned width, since
# the two-lane outline is too narrow for eight pairs at that width.
# Both pin columns of a pair stand 12 nm outboard of an M5 track, so the
# channel is a whole number of M5 pitches, rounded up. Pins whose via landed on
# a track along the macro edge left M6 shorts between their stacked vias.
lassign [size_of fakeregfile_128x64] bank_width bank_height
set centre [expr {$width / 2.0}]
set bank_top [expr {$height_b - $north_band}]
set bank_bottom [expr {floor(($bank_top - $bank_height) / $row_height) * $row_height}]
set side_room [expr {$centre - $core_margin - $centre_gap / 2.0}]
set room_channel [expr {floor(($side_room / 4.0 - $bank_gap - 2 * $bank_width) / $site_width) * $site_width}]
set bank_channel [expr {min($bank_channel, $room_channel)}]
if {$bank_channel < $min_bank_channel} { error "floorplan: the bank row leaves channels of $room_channel um" }
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_space [expr {($side_room - 4 * $pair_width) / 4.0}]
puts [format "floorplan: bank channels %.3f um, %.3f um between pairs" $bank_channel $pair_space]
for {set pair 0} {$pair < 8} {incr pair} {
  if {$pair < 4} {
    set x [expr {$core_margin + $pair_space / 2.0 + $pair * ($pair_width + $pair_space)}]
  } else {
    set x [expr {$centre + $centre_gap / 2.0 + $pair_space / 2.0 + ($pair - 4) * ($pair_width + $pair_space)}]
  }
  set left [lindex $banks [expr {2 * $pair}]]
  place $left $x $bank_bottom MY
  set left_edge [expr {double([[[$block findInst $left] getBBox] xMax]) / $dbu}]
  set channel [expr {ceil(($x + $bank_width + $bank_channel - $left_edge) / $m5_pitch - 1e-6) * $m5_pitch}]
  place [lindex $banks [expr {2 * $pair + 1}]] [expr {$left_edge + $channel}] $bank_bottom R0 -0.25
  lappend bank_channels [list [expr {$x + $bank_width}] [expr {$x + $bank_width + $bank_channel}]]
}

# bank pin access
# The M5 track along the inner edge of each pin column is blocked. A via there
# gets its M4 patch toward the macro, onto the supply bars that end 24 nm from
# the pins, so the pins are reached from the next track out.
proc block_pin_track {name} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set pin_width [expr {round(0.024 * [$block getDbUnitsPerMicron])}]
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set track [expr {[$inst getOrient] eq "MY" ? [$box xMax] - $pin_width : [$box xMin] + $pin_width}]
  odb::dbObstruction_create $block $m5 [expr {$track - $pin_width / 2}] [$box yMin] [expr {$track + $pin_width / 2}] [$box yMax]
}
foreach name $banks { block_pin_track $name }

# context macros
# Two pairs in the middle band, between the lanes' crossbar slabs and the bank
# row, with a band of rows left above them.
lassign [size_of fakeregfile_32x46] context_width context_height
set datapath_top [expr {$lanes * $slab_height + $pin_band}]
set context_y [expr {floor(($bank_bottom - $context_clearance - $context_height) / $row_height) * $row_height}]
if {$context_y < $datapath_top} { error "floorplan: context macros reach into the datapath below $datapath_top um" }
set context_pair [expr {2 * $context_width + $context_channel}]
# In the derivative each context pair stands under the gap between two bank
# pairs, so that neither context macro lies under a bank channel's mouth.
proc pair_gap_centre {pair} {
  global banks block dbu
  set left [[[$block findInst [lindex $banks [expr {2 * $pair + 1}]]] getBBox] xMax]
  set right [[[$block findInst [lindex $banks [expr {2 * $pair + 2}]]] getBBox] xMin]
  expr {($left + $right) / 2.0 / $dbu}
}
foreach pair {0 1} offset [list [expr {-$context_offset}] $context_offset] {
  set x [expr {$centre + $offset * $width - $context_pair / 2.0}]
  if {[info exists context_bank_gaps]} { set x [expr {[pair_gap_centre [lindex $context_bank_gaps $pair]] - $context_pair / 2.0}] }
  place [lindex $contexts [expr {2 * $pair}]] $x $context_y MY
  place [lindex $contexts [expr {2 * $pair + 1}]] [expr {$x + $context_width + $context_channel}] $context_y R0
  lappend context_channels [list [expr {$x + $context_width}] [expr {$x + $context_width + $context_channel}]]
}

# lane memories
# Each lane's page cache sits on the edge, its four region caches stacked in a
# column beside it across a channel, all pins toward the lane logic. The first
# half of the lanes is west, the second east, the lower lane of a side first.
lassign [size_of fakeram_256x64] page_width page_height
lassign [size_of fakeram7_64x28] region_width region_height
set region_pitch [expr {ceil(($region_height + $row_height * 2) / $macro_grid) * $macro_grid}]
set lanes_per_side [expr {$lanes / 2}]
set lane_low [expr {$row_height * 8}]
set lane_high [expr {$bank_bottom - $row_height * 8 - $page_height}]
if {$lane_high - $lane_low - ($lanes_per_side - 1) * $page_height < 16.0} {
  error "floorplan: lane memories leave no room for the side pins below the bank row"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set upper [expr {$lane % $lanes_per_side}]
  set y [expr {$upper ? $lane_high : $lane_low}]
  if {$lane < $lanes_per_side} {
    set orient MY
    set page_x $core_margin
    set region_x [expr {$page_x + $page_width + $lane_channel}]
    lappend lane_channels [list [expr {$page_x + $page_width}] $region_x $y]
  } else {
    set orient R0
    set page_x [expr {$core_right - $page_width}]
    set region_x [expr {$page_x - $lane_channel - $region_width}]
    lappend lane_channels [list [expr {$region_x + $region_width}] $page_x $y]
  }
  place [lindex $pages $lane] $page_x $y $orient
  set region_y [expr {$upper ? $y + $page_height - 4 * $region_pitch : $y}]
  for {set row 0} {$row < 4} {incr row} {
    place [lindex $regions [expr {4 * $lane + $row}]] $region_x [expr {$region_y + $row * $region_pitch}] $orient
  }
}

# request-info banks
# Two MY and R0 pairs a lane, side by side with their backs together, stand
# on the top of the datapath band above the lane's own memories, so that the
# lane's request and completion buses reach them beside the crossbar slabs.
# The pairs keep out of the strip along the edge that holds the side ports'
# registers, and each channel opens south toward the lane logic.
set info_channels {}
proc lane_of {name} {
  if {![regexp {g_lane\\?\[([0-9]+)} $name -> lane]} { error "floorplan: $name is in no lane" }
  return $lane
}
if {[llength $requests]} {
  if {$lanes_per_side != 1} { error "floorplan: request-info banks are planned for one lane a side" }
  set info_y [expr {ceil($datapath_top / $macro_grid - 1e-6) * $macro_grid}]
  set info_top [expr {$info_y + $bank_height}]
  set row_bottom [expr {double([[[$block findInst [lindex $banks 0]] getBBox] yMin]) / $dbu}]
  if {$info_top > $row_bottom - $info_clearance} {
    error [format "floorplan: request-info banks reach %.2f um, less than %.2f um below the bank row at %.2f um" $info_top $info_clearance $row_bottom]
  }
  set info_width [expr {4 * $bank_width + 2 * $info_channel + $info_pair_gap}]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set lane_banks [lsort -dictionary [lmap name $requests { expr {[lane_of $name] == $lane ? $name : [continue]} }]]
    if {[llength $lane_banks] != 4} { error "floorplan: lane $lane has [llength $lane_banks] request-info banks" }
    if {$lane < $lanes_per_side} {
      set x [expr {$core_margin + $side_band}]
    } else {
      set x [expr {$core_right - $side_band - $info_width}]
    }
    for {set pair 0} {$pair < 2} {incr pair} {
      set left [lindex $lane_banks [expr {2 * $pair}]]
      place $left $x $info_y MY
      set left_edge [expr {double([[[$block findInst $left] getBBox] xMax]) / $dbu}]
      set channel [expr {ceil(($x + $bank_width + $info_channel - $left_edge) / $m5_pitch - 1e-6) * $m5_pitch}]
      set right [lindex $lane_banks [expr {2 * $pair + 1}]]
      place $right [expr {$left_edge + $channel}] $info_y R0 -0.25
      lappend info_channels [list $left_edge [expr {$left_edge + $channel}]]
      set x [expr {double([[[$block findInst $right] getBBox] xMax]) / $dbu + $info_pair_gap}]
    }
    foreach name $lane_banks { block_pin_track $name }
  }
  puts [format "floorplan: request-info banks from %.2f to %.2f um, %.2f um below the bank row, pairs %.2f um wide a lane" \
    $info_y $info_top [expr {$row_bottom - $info_top}] $info_width]
}

# channel mouths
# Soft blockages keep the placer from filling the openings of each channel, so
# the macro pins' wires can leave it.
set mouth [expr {$row_height * 10}]
proc soft_blockage {x1 y1 x2 y2} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
}
foreach channel $bank_channels {
  lassign $channel x1 x2
  soft_blockage $x1 [expr {$bank_bottom - $mouth}] $x2 [expr {$bank_bottom + $mouth}]
}
foreach channel $lane_channels {
  lassign $channel x1 x2 y
  soft_blockage $x1 [expr {$y - $mouth}] $x2 [expr {$y + $mouth}]
  soft_blockage $x1 [expr {$y + $page_height - $mouth}] $x2 [expr {$y + $page_height + $mouth}]
}
foreach channel $context_channels {
  lassign $channel x1 x2
  soft_blockage $x1 [expr {$context_y - $mouth}] $x2 [expr {$context_y + $mouth}]
  soft_blockage $x1 [expr {$context_y + $context_height - $mouth}] $x2 [expr {$context_y + $context_height + $mouth}]
}
foreach channel $info_channels {
  lassign $channel x1 x2
  soft_blockage $x1 [expr {$info_y - $mouth}] $x2 [expr {$info_y + $mouth}]
  soft_blockage $x1 [expr {$info_top - $mouth}] $x2 [expr {$info_top + $mouth}]
}

# bands of the derivative
# Row area in each horizontal band once the taps stand, for the check of
# cell room on the placed layout.
proc band_rows {low high} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$middle >= $low && $middle < $high} { set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}] }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$middle >= $low && $middle < $high} { set area [expr {$area - double([$box dx]) * [$box dy] / $dbu / $dbu}] }
  }
  return $area
}

set record [open $build_dir/outline.txt w]
puts $record [format "scan_cell_area %.3f\nmacro_area %.3f\nwidth %.3f\nheight_a %.3f\nheight_b %.3f\ndatapath_top %.3f\nbank_channel %.3f" \
  $cell_area $macro_area $width $height_a $height_b $datapath_top $bank_channel]
close $record

# pins
set port_bits [dict create]
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend port_bits $base [list $bit $name]
  } else {
    dict set port_bits $name [list [list 0 $name]]
  }
}
proc ports {names} {
  global port_bits
  set found {}
  foreach name $names {
    if {![dict exists $port_bits $name]} { error "floorplan: no port $name" }
    lappend found {*}[lmap bit [lsort -integer -index 0 [dict get $port_bits $name]] { lindex $bit 1 }]
  }
  return $found
}
proc place_row {pins edge start end layers} {
  global width height
  set count [llength $pins]
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach pin $pins {
    set along [expr {$start + ($index + 0.5) * $step}]
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $height] }
      west { set location [list 0 $along] }
      east { set location [list $width $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# south edge in the host-DMA block's order
set south [ports {wqe_valid wqe_ready wqe_last wqe_data req_valid req_ready req_tag req_len req_addr}]
for {set byte 0} {$byte < 64} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} { lappend south "cpl_data\[[expr {8 * $byte + $bit}]\]" }
  for {set bit 0} {$bit < 8} {incr bit} { lappend south "pl_data\[[expr {8 * $byte + $bit}]\]" }
}
lappend south {*}[ports {cpl_valid cpl_tag cpl_last cpl_err cpl_credit cpl_flush pl_valid pl_bytes pl_sop pl_eop pl_eom pl_err pl_wqe pl_credit pl_flush}]
# Between the lanes' memories, so no pin sits under a macro.
set lane_width [expr {$core_margin + $page_width + $lane_channel + $region_width + 2.0}]
place_row $south south $lane_width [expr {$width - $lane_width}] $pin_layers_south

# west, east and north edges
# Side pins sit above the lower lane's memories, below B's north edge.
set side_low [expr {$lane_low + $page_height + 4.0}]
set side_high [expr {$lanes_per_side > 1 ? $lane_high - 4.0 : $bank_bottom - 4.0}]
set west [ports {xlt_req_valid xlt_req_ready xlt_req_kind xlt_req_lane xlt_req_addr xlt_fill_valid xlt_fill_ready xlt_fill_kind xlt_fill_lane xlt_fill_data xlt_fill_err xlt_fill_last xlt_flush}]
place_row $west west $side_low $side_high $pin_layers_side
set east [ports {apb_clk apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr apb_irq}]
place_row $east east $side_low $side_high $pin_layers_side
set north_left [ports {sts_valid sts_ready sts_wqe sts_qp sts_code sts_bytes rst_n}]
set north_right [ports {test_mode scan_en scan_in scan_out}]
place_pin -pin_name clk -layer $pin_layer_north -location [list $centre $height] -force_to_die_boundary
set north_pitch 0.192
place_row $north_left north [expr {$centre - 1.0 - [llength $north_left] * $north_pitch}] [expr {$centre - 1.0}] $pin_layer_north
place_row $north_right north [expr {$centre + 1.0}] [expr {$centre + 1.0 + [llength $north_right] * $north_pitch}] $pin_layer_north

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

if {[llength $requests]} {
  set row_top [expr {$row_bottom + $bank_height}]
  set record [open $build_dir/bands.txt w]
  puts $record "band bottom top row_area"
  foreach {band low high} [list south 0 $datapath_top middle $datapath_top $row_bottom banks $row_bottom $row_top north $row_top $height] {
    set free [band_rows $low $high]
    puts $record [format "%s %.3f %.3f %.1f" $band $low $high $free]
    puts [format "floorplan: %s band %.2f to %.2f um, %.1f um2 of rows free of taps" $band $low $high $free]
  }
  close $record
}

puts [format "floorplan: %d rows of %d sites, macros %.1f um2" $rows_a $sites $macro_area]
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
