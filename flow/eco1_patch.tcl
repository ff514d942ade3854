source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
read_db $::env(FLOW_START)/final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

source flow/eco_route.tcl

# start layout without its fill
remove_fillers
set before [cells_as_routed $block]
set start_status [dict create]
foreach inst [$block getInsts] { dict set start_status [$inst getName] [$inst getPlacementStatus] }
puts "eco1_patch: [dict size $before] cells in the start layout, fill removed"

# functional patch
# The routed design takes on the patched netlist, whose registers and
# clock gates carry the start's names, sizes and scan wiring. Only the
# logic whose function changed is replaced; new cells stand near their
# pins, not yet on legal sites.
global_route -start_incremental
set eco_netlist $build_dir/eco1_netlist.v
source $::env(ECO_NETLIST_HOOK)

set added {}
set removed {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} { lappend added $inst }
}
dict for {name cell} $before {
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
puts "eco1_patch: [llength $added] cells added, [llength $removed] removed"
foreach name [lsort $removed] { puts "eco1_patch: removed $name" }

# New cells stand at the centre of the cells that they connect to, in a few
# rounds, so that chains of new gates settle between their drivers and loads.
proc connected_centre {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 24} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst} continue
      lassign [$cell getLocation] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  if {!$count} { return [$inst getLocation] }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added { $inst setLocation {*}[connected_centre $inst] }
}

# A new register takes the clock leaf and scan enable of the nearest start
# register on the same clock, a buffer or inverter tree above a port or a
# clock gate, so the tree keeps its cells and the new sink sits on a
# balanced leaf. With eco_lane_leaves only its own lane's registers count.
proc clock_root {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$cell getMaster] getName]]} { return [$cell getName] }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match $scan_master_prefix* [[$inst getMaster] getName]] || ![dict exists $before [$inst getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots [$net getName]]} { dict set roots [$net getName] [clock_root $net] }
  dict lappend leaves [dict get $roots [$net getName]] $inst
}
foreach inst $added {
  if {![string match $scan_master_prefix* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $leaves $root]} { error "eco1_patch: no start register is clocked from $root" }
  set candidates [dict get $leaves $root]
  if {$eco_lane_leaves} {
    if {![regexp {\\?\[([0-9]+)\\?\]} [$inst getName] -> lane]} { error "eco1_patch: no lane in the name of [$inst getName]" }
    set own {}
    foreach other $candidates {
      if {[regexp {^g_lane\\?\[([0-9]+)\\?\]} [$other getName] -> other_lane] && $other_lane == $lane} { lappend own $other }
    }
    if {![llength $own]} { error "eco1_patch: no register of lane $lane is clocked from $root" }
    set candidates $own
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach other $candidates {
    lassign [$other getLocation] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$nearest eq "" || $distance < $best} { set nearest $other; set best $distance }
  }
  foreach pin {CLK SE} {
    set net [[$nearest findITerm $pin] getNet]
    [$inst findITerm $pin] disconnect
    [$inst findITerm $pin] connect $net
  }
  puts "eco1_patch: register [$inst getName] on clock $root, leaf [[[$inst findITerm CLK] getNet] getName] of [$nearest getName]"
}

# New cells take free sites; every start cell is held in place.
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && $status eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement

route_again $block $before eco1_patch

write_db $build_dir/eco1_patch.odb
write_def $build_dir/eco1_patch.def

extract_corners eco1_patch
puts [format "eco1_patch: setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end
