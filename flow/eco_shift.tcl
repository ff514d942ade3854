source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs FF] { read_liberty $lib }
read_db $build_dir/[stage_input eco].odb
set ::clock_tree_built 1
read_sdc $shift_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set block [ord::get_db_block]

source flow/eco_route.tcl

# shift mode on the routed wires, at the fast corner alone
# Every other repair runs under the functional constraints, where the port
# resets are asynchronous. In shift mode they are data into the reset
# synchronizers' first stage, and only this stage sees their hold. Shift
# setup keeps over 200 ps, so the slow corner is not loaded.
read_spef $build_dir/[stage_input eco].spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco_shift: shift mode, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
report_checks -path_delay min -group_path_count 5 -format end

# reset inputs that keep less than the ECO's margin
# The port resets reach the synchronizers' first stage through buffers and
# inverters alone, so the walk stops at any other cell.
proc reset_flop_inputs {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend pins {*}[reset_flop_inputs $output] }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend pins "[$inst getName]/D"
    }
  }
  return $pins
}
proc short_reset_loads {} {
  global block eco_hold_margin
  set pins {}
  foreach port {rst_n apb_rst_n} {
    foreach name [reset_flop_inputs [[$block findBTerm $port] getNet]] {
      set slack [get_property [get_pins $name] slack_min]
      if {[string is double -strict $slack] && $slack < $eco_hold_margin} { lappend pins $name }
    }
  }
  return $pins
}
set reset_loads [short_reset_loads]
puts "eco_shift: [llength $reset_loads] reset inputs keep less than $eco_hold_margin ps of hold"

if {$hold_before >= 0 && [llength $reset_loads] == 0} {
  puts "eco_shift: nothing to mend"
  write_db $build_dir/eco_shift.odb
  write_def $build_dir/eco_shift.def
  file copy -force $build_dir/[stage_input eco].spef $build_dir/eco_shift.spef
  file copy -force $build_dir/[stage_input eco]_drc.rpt $build_dir/eco_shift_drc.rpt
} else {
  set before [cells_as_routed $block]

  global_route -start_incremental
  repair_timing -hold -hold_margin $shift_hold_margin

  # Each reset input that is still short of the margin gets a delay buffer of
  # its own, which pads that path alone.
  foreach pin [short_reset_loads] {
    insert_buffer -buffer_cell $reset_hold_buffer -load_pins $pin -buffer_name reset_hold -net_name reset_hold
  }
  detailed_placement
  check_placement

  route_again $block $before eco_shift

  write_db $build_dir/eco_shift.odb
  write_def $build_dir/eco_shift.def

  extract_corners eco_shift {}
  puts [format "eco_shift: after, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
}
