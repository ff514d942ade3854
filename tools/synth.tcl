lassign $argv out_dir threads sdc
set rtl_files [lrange $argv 3 end]
set top gorgonea_sgl

set_thread_count $threads

# libraries at the slow corner, macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend cell_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]] 0]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# flops are plain rising-edge LVT cells with a scan twin
set_dont_use {DFFHQx4* DFFLQ* DFFASR* SDF* DHL* DLL*}
set_dont_use {DFFHQN*_R DFFHQN*_SL}

# The kit's smallest drive strengths crowd the lower metals, and the south of
# the block is wire-bound, so they are barred as in the platform's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# defines of the design description, such as a derivative's sizes
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
  foreach define $env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}

# registers as written, for the reset check and the proof
read_rtl -top $top {*}$defines {*}$rtl_files
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out_dir/stages

report_results
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
