source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build_dir/$last_stage.odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
read_spef $build_dir/eco_shift.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/report.txt w]

# cells
set counts [dict create scan 0 gates 0 taps 0 macros 0 cells 0 slvt 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name]} continue
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match $scan_master_prefix* $name]} { dict incr counts scan }
  if {[string match ICG* $name]} { dict incr counts gates }
  if {[string match *_SL $name]} { dict incr counts slvt }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
puts $report "stage $last_stage, revision $revision"
puts $report [format "outline %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report [format "cells %d, cell area %.1f um2, scan flops %d, clock gates %d, SLVT %.1f%%" \
  [dict get $counts cells] $cell_area [dict get $counts scan] [dict get $counts gates] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $report [format "macros %d, macro area %.1f um2, taps %d" [dict get $counts macros] $macro_area [dict get $counts taps]]
puts $report [format "utilization %.1f%% of the core, cells over the free area %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# timing at the slow corner
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" [worst_slack -min] [total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 10 -format end >> $build_dir/report.txt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 > $build_dir/report_paths.txt
report_check_types -max_slew -max_capacitance -violators >> $build_dir/report.txt

# netlist for the equivalence check
# The reference has no scan outputs, so the copy drops them too.
foreach bterm [$block getBTerms] {
  if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/placed_eq.v
