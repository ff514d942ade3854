source flow/settings.tcl
set_thread_count $threads

set mode $::env(GATE_MODE)
set corner $::env(GATE_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $build_dir/$last_stage.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $build_dir/eco_shift.spef

set record [open $build_dir/gate_${mode}_$corner.txt w]
puts $record [format "setup %s %s %.2f" $mode $corner [worst_slack -max]]
puts $record [format "hold %s %s %.2f" $mode $corner [worst_slack -min]]

# nets with two or more pins and no wire
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    puts "gate: [$net getName] has no wire"
  }
}
puts $record "unrouted $unrouted"
close $record
