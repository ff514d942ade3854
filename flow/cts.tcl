source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
read_db $build_dir/[stage_input detail_place].odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source flow/port_buffers.tcl

set block [ord::get_db_block]

# SRAM clock gates off the tree
# Every SRAM clock pin is driven by a clock gate of its own in the memory
# wrapper. The tree builder would give the gates a tree of their own, clocked
# well before the flops that take the macros' read data, so each gate's clock
# pin is taken off here; once the tree stands the gate moves to its macro's
# clock pin and joins the tree at or above the leaf of the macro's nearest
# flop on the same clock.
proc centre_of {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set macro_gates {}
set sinks_of [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "CLOCK" && ![string match *clk [$mterm getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      error "cts: [$inst getName]/[$mterm getName] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "cts: the gate of [$inst getName]/[$mterm getName] drives more than its pin"
    }
    $net setSigType CLOCK
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    set clock_net [$clock_pin getNet]
    set net_name [$clock_net getName]
    if {![dict exists $sinks_of $net_name]} {
      set flops {}
      foreach sink [$clock_net getITerms] {
        set sink_inst [$sink getInst]
        if {[string match $scan_master_prefix* [[$sink_inst getMaster] getName]]} { lappend flops $sink_inst }
      }
      dict set sinks_of $net_name $flops
    }
    lassign [centre_of $iterm] x y
    set nearest NULL
    set best 0
    foreach flop [dict get $sinks_of $net_name] {
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$nearest eq "NULL" || $distance < $best} {
        set nearest $flop
        set best $distance
      }
    }
    if {$nearest eq "NULL"} { error "cts: no flop shares the clock of [$gate getName]" }
    lappend macro_gates [list $gate $iterm $nearest]
    $clock_pin disconnect
  }
}
puts "cts: [llength $macro_gates] SRAM clock gates taken off the tree"

# clock tree
# Tree wires are estimated on M5, whose resistance is a third of the
# platform's default for clock nets, and large buffers keep the insertion short.
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : {}}]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels {*}$cts_options

# SRAM clock gates on the register tree
# Each gate stands at its macro's clock pin, in the place of release 1.x's
# per-macro clock buffer. Its size and the tree net that feeds it, at or above
# the leaf of the macro's nearest flop, are those that bring the macro pin
# nearest the flops' mean arrival plus an offset, read from the placed tree
# for every candidate in turn.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return NULL }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { return [$input getNet] }
    }
  }
  return NULL
}
proc clock_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e9} { error "cts: $pin has no clock arrival" }
  return $value
}
set macro_candidates {}
foreach entry $macro_gates {
  lassign $entry gate iterm flop
  set net [[$flop findITerm CLK] getNet]
  set candidates [list $net]
  for {set level 0} {$level < $macro_clock_levels} {incr level} {
    set net [driver_input $net]
    if {$net eq "NULL"} break
    lappend candidates $net
  }
  lassign [centre_of $iterm] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm CLK] connect [lindex $candidates end]
  lappend macro_candidates [list $gate "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $candidates]
}
global_connect
detailed_placement

set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
set flop_arrivals {}
foreach inst [$block getInsts] {
  if {![string match $scan_master_prefix* [[$inst getMaster] getName]]} continue
  set pin [get_pins "[$inst getName]/CLK"]
  if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
  lappend flop_arrivals [clock_arrival "[$inst getName]/CLK"]
}
set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
set macro_target [expr {$flop_mean + $macro_clock_offset}]
puts [format "cts: core flops arrive at %.1f ps on average, SRAM target %.1f ps" $flop_mean $macro_target]

proc gate_error {gate pin} {
  global macro_target macro_gate_slew macro_gate_input_slew
  set arrival [clock_arrival $pin]
  set slew [get_property [get_pins $pin] slew_max_rise]
  if {$macro_gate_input_slew} { set slew [tcl::mathfunc::max $slew [get_property [get_pins "[$gate getName]/CLK"] slew_max_rise]] }
  # each ps of edge beyond the limit at the gate or the macro pin counts
  # as two of arrival error: a long feed wire that is slow on estimated
  # wires comes out early once routed
  list [expr {abs($arrival - $macro_target) + 2.0 * max(0.0, $slew - $macro_gate_slew)}] $arrival $slew
}
proc feed_gate {gate net} {
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $net
}
set gate_feeds [dict create]
foreach entry $macro_candidates {
  lassign $entry gate pin candidates
  set best ""
  foreach master $macro_gate_cells {
    $gate swapMaster [[ord::get_db] findMaster $master]
    set level 0
    foreach net $candidates {
      feed_gate $gate $net
      estimate_parasitics -placement
      set error [lindex [gate_error $gate $pin] 0]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $net $level $master] }
      incr level
    }
  }
  lassign $best error net level master
  $gate swapMaster [[ord::get_db] findMaster $master]
  feed_gate $gate $net
  dict lappend gate_feeds [$net getName] [list $gate $pin $level]
}

# feed buffers for gate groups
# Gates that share a tree net above the leaves load it with their pins and
# long wires, which made every register below that net late: 21 gates of the
# derivative's bank row on one BUFx12f net put its port registers up to 68 ps
# after their mean. A group of macro_gate_group gates or more on such a net
# takes a clock buffer of its own at the group's centre, fed from that net
# or the two above it, of the size and feed that bring the group's macro pins
# nearest the target on average.
foreach net_name [dict keys $gate_feeds] {
  set group [dict get $gate_feeds $net_name]
  set levels [lmap member $group { lindex $member 2 }]
  if {!$macro_gate_group || [llength $group] < $macro_gate_group || [tcl::mathfunc::max {*}$levels] == 0} continue
  set net [$block findNet $net_name]
  set feeds [list $net]
  for {set level 0} {$level < 2} {incr level} {
    set above [driver_input [lindex $feeds end]]
    if {$above eq "NULL"} break
    lappend feeds $above
  }
  set sum_x 0
  set sum_y 0
  foreach member $group {
    lassign [[lindex $member 0] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_feed_buffers 0]] clkgate_feed_[[lindex $group 0 0] getId]]
  $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $buffer setPlacementStatus PLACED
  set fed [odb::dbNet_create $block clkgate_feed_net_[[lindex $group 0 0] getId]]
  $fed setSigType CLOCK
  [$buffer findITerm Y] connect $fed
  foreach member $group { feed_gate [lindex $member 0] $fed }
  set best ""
  foreach master $macro_feed_buffers {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    foreach feed $feeds {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $feed
      estimate_parasitics -placement
      set total 0.0
      foreach member $group { set total [expr {$total + [lindex [gate_error [lindex $member 0] [lindex $member 1]] 0]}] }
      set error [expr {$total / [llength $group]}]
      if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $feed $master] }
    }
  }
  lassign $best error feed master
  $buffer swapMaster [[ord::get_db] findMaster $master]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $feed
  puts [format "cts: %d gates on %s take %s fed from %s, %.1f ps from the target on average" \
    [llength $group] $net_name $master [$feed getName] $error]
}

# each gate's size on its final feed
foreach entry $macro_candidates {
  lassign $entry gate pin candidates
  set best ""
  foreach master $macro_gate_cells {
    $gate swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set result [gate_error $gate $pin]
    if {$best eq "" || [lindex $result 0] < [lindex $best 0]} { set best [concat $result $master] }
  }
  lassign $best error arrival slew master
  $gate swapMaster [[ord::get_db] findMaster $master]
  set net [[$gate findITerm CLK] getNet]
  puts [format "cts: %s gated by %s on %s, arrives at %.1f ps, slew at most %.1f ps" $pin $master [$net getName] $arrival $slew]

  # A pin that no feed brings within the margin ahead of the target takes a
  # delay buffer beside its gate, where the steps between tree levels and
  # gate sizes left it early (up to 43 ps once routed).
  if {$arrival < $macro_target - $macro_gate_early} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $macro_gate_delays 0]] clkdelay_[$gate getId]]
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set delayed [odb::dbNet_create $block clkdelay_net_[$gate getId]]
    $delayed setSigType CLOCK
    [$gate findITerm CLK] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    [$gate findITerm CLK] connect $delayed
    set best_delay ""
    foreach delay_master $macro_gate_delays {
      $buffer swapMaster [[ord::get_db] findMaster $delay_master]
      estimate_parasitics -placement
      set delayed_arrival [clock_arrival $pin]
      set error [expr {abs($delayed_arrival - $macro_target)}]
      if {$best_delay eq "" || $error < [lindex $best_delay 0]} { set best_delay [list $error $delay_master $delayed_arrival] }
    }
    lassign $best_delay error delay_master delayed_arrival
    $buffer swapMaster [[ord::get_db] findMaster $delay_master]
    puts [format "cts: %s delayed by %s, arrives at %.1f ps" $pin $delay_master $delayed_arrival]
  }
}
global_connect

# scan enable
# A buffer tree feeds scan_en, so its slew stays inside the limits in shift.
set scan_enable [[$block findBTerm scan_en] getNet]
puts "cts: scan_en drives [llength [$scan_enable getITerms]] pins directly"

# constraints with the tree built
read_sdc $func_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock core_clk

# repair at both corners
# Setup is judged at the slow corner and hold at the fast one, and the SRAM
# inputs take their hold buffers in the channels in front of the pins.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
buffer_logic_ports

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_clock_skew

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
