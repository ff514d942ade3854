# design
set design gorgonea_sgl
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28 fakeram_256x64}

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { set path $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [lmap macro $macro_masters { set path $platform_dir/lef/$macro.lef }]
set lib_dir $platform_dir/lib/NLDM
proc corner_libs {corner} {
  global lib_dir macro_masters
  set libs {}
  foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
      lappend libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach macro $macro_masters { lappend libs $lib_dir/$macro.lib }
  return $libs
}
set func_sdc constraints/func.sdc

# floorplan
# cell area of the scan-inserted netlist over the free area of revision B
set utilization 0.57
set max_placed_utilization 0.70
# revision A is 3:2, and B loses a strip along the north edge
set aspect 1.5
set strip_share 0.07
set row_height 0.270
set site_width 0.054
set core_margin 0.54
set macro_halo 1.08
set row_min_width 5.0
set bank_channel 9.0
set min_bank_channel 6.0
set bank_gap 1.08
set centre_gap 18.0
set north_band 8.64
set slab_height 24.0
set pin_band 12.0
set context_clearance 10.8
set context_channel 6.0
set context_offset 0.25
set lane_channel 9.0
set pin_layers_south {M5 M3}
set pin_layers_side {M4 M6}
set pin_layer_north M5
set min_routing_layer M2
set max_routing_layer M7

# power grid
set rail_width 0.018
set m5_strap {0.12 10.8 0.30}
set m6_strap {0.288 5.4 1.35}
set m7_strap {0.544 21.6 5.40}
set m8_strap {1.6 21.6 10.8}
set m9_strap {1.6 21.6 10.8}
set tap_distance 25
set macro_grid_halo 0.54

# placement
# Repair keeps flops in LVT with a scan twin, and leaves out the smallest
# drive strengths, which crowd the lower metals.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDFL* SDFH*_R SDFH*_SL}
set place_density 0.68
set place_seed 1
set setup_margin 0

# routing
set route_adjustment 0.25

# scan
set scan_chains 32
set apb_chain 31
set scan_master_prefix SDFH

# report
set last_stage detail_place
