source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build_dir/[stage_input scan_stitch].odb
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source flow/port_buffers.tcl

# slew, load and fan-out, scan_en and the chains included
# Case analysis holds scan_en in the functional constraints, which would hide
# its net from design repair, so it is set free for that step alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# setup before the clock tree
repair_timing -setup -setup_margin $setup_margin
buffer_logic_ports

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $build_dir/detail_place.odb
write_def $build_dir/detail_place.def
