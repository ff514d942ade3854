source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build_dir/[stage_input scan_swap].odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# bank row and its centre gap
set block [ord::get_db_block]
set core [$block getCoreArea]
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set bank_top 0
set bank_bottom [$core yMax]
set gap_left [$core xMin]
set gap_right [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64" || [string match *u_req_info* [$inst getName]]} continue
  set box [$inst getBBox]
  set bank_top [expr {max($bank_top, [$box yMax])}]
  set bank_bottom [expr {min($bank_bottom, [$box yMin])}]
  if {[$box xMax] <= $centre} { set gap_left [expr {max($gap_left, [$box xMax])}] }
  if {[$box xMin] >= $centre} { set gap_right [expr {min($gap_right, [$box xMin])}] }
}

# The cells above the bank row and in its centre gap reach the rest of the
# block only over the macros, where M6 is the one horizontal layer. Partial
# blockages hold both areas to a low density during global placement, so
# that logic with no reason to sit there moves south. They go again before
# the cells are legalized, because the taps and the north port registers
# stand inside them.
set band [odb::dbBlockage_create $block [$core xMin] $bank_top [$core xMax] [$core yMax]]
$band setMaxDensity $north_band_density
set gap [odb::dbBlockage_create $block $gap_left $bank_bottom $gap_right $bank_top]
$gap setMaxDensity $centre_gap_density

if {[info exists write_data_registers]} {
  set_placement_padding -instances [get_cells $write_data_registers] -left $register_padding -right $register_padding
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# spare groups beside their units, before the blockages go
source flow/spares.tcl
spare_place

odb::dbBlockage_destroy $band
odb::dbBlockage_destroy $gap

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/place.odb
write_def $build_dir/place.def
