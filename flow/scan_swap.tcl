source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build_dir/[stage_input pdn].odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# swap each flop for its scan twin
# The twin has two more pins, so each flop is made anew under its own name
# with the same nets. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_[A-Z]+)$} $master_name -> size vt]} continue
  set twin [$db findMaster $scan_master_prefix$size$vt]
  if {$twin eq "NULL"} { error "scan_swap: no scan twin for $master_name" }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# spare groups
source flow/spares.tcl
spare_insert
global_connect
puts "scan_swap: $swapped flops"

# flops without a scan twin
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} { error "scan_swap: [$inst getName] ($master_name) has no scan twin" }
}

read_sdc $func_sdc
report_design_area

write_db $build_dir/scan_swap.odb
write_def $build_dir/scan_swap.def
