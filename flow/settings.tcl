# design
set design gorgonea_sgl
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "A"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
# Revision B skips the scan stages, so make names each stage's input.
proc stage_input {default} {
  expr {[info exists ::env(FLOW_INPUT)] ? $::env(FLOW_INPUT) : $default}
}
# B starts from A's stitched netlist
set netlist [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "$build_dir/synth.v"}]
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
set shift_sdc constraints/shift.sdc

# floorplan
# cell area of the scan-inserted netlist over the free area of revision B
set utilization 0.57
set max_placed_utilization 0.70
# The outline was sized from the scan-inserted netlist at RTL freeze and is
# kept as numbers, so that no later netlist moves it.
set die_width 219.942
set die_height_a 146.61
set die_height_b 136.35
set row_height 0.270
set site_width 0.054
set core_margin 0.54
set macro_halo 1.08
# common multiple of the row height and the M4 track pitch (0.048 um)
set macro_grid 2.16
# M5 track grid, which sets where a macro stands in x
set m5_pitch 0.048
set m5_offset 0.012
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

# deep read window derivative
# Its outline has no strip, so its free area is the die less the macros and
# the bank row stands under its own north edge.
if {$revision eq "DEEP"} {
  set die_width 214.650
  set die_height_a 143.100
  set die_height_b 143.100
  # Each context pair stands under the gap after a bank pair and low in the
  # middle band. Under a bank channel's mouth it turned the channel's wires
  # into the rows above it, where the global route overflowed.
  set context_bank_gaps {2 4}
  set context_clearance 21.6
  # The narrower outline leaves the bank channels 6.64 um wide, so their rows
  # between the halos are 4.48 um long. Rows that short are kept, or the
  # banks' read registers and hold buffers would have to stand outside.
  set row_min_width 4.3
}
# Each lane's four request-info banks stand in two MY and R0 pairs on top of
# the datapath band above the lane's memories. Channels of 7.29 um keep rows
# of 5.13 um between the halos, as the released bank channels do. The strip
# along the side edge keeps one row's width for the side ports' registers, so
# that the pairs end short of the third bank channel's mouth from that edge.
set info_channel 7.29
set info_pair_gap 2.16
set side_band 6.48
set info_clearance 4.32
# Placed cells may fill each of the derivative's bands up to this share of
# the rows left free of taps there. Revision B's south band was placed at
# 0.80 and routed; the derivative's, with the same two slabs in a die 2.4%
# narrower, was placed at 0.862, and on release 2.2's netlist at 0.871, and
# each routed with no violation and timing met.
set band_density 0.88

# power grid
set rail_width 0.018
# width, pitch and offset in um, one strap of each net per pitch. The block
# draws about 9 uW/um2 in the workload, so every level of the mesh is dense,
# and M8 and M9 carry no signal.
set m5_strap {0.216 10.8 0.30}
set m6_strap {0.288 5.4 1.35}
set m7_strap {0.544 10.8 5.40}
set m8_strap {1.6 5.4 1.35}
set m9_strap {1.6 5.4 1.35}
set tap_distance 25
set macro_grid_halo 0.54
# An SRAM draws up to 14 mA (10 mW in the workload), so wide M5 straps cross
# its M4 supply bars every 1.2 um.
set macro_strap {0.216 1.2 0.6}
# Short supply straps at the west end of the bottom rows (the longest row at
# the core's foot), each given by its net and the gap in um from the row end
# to its west edge. A stub copies the lower end and vias of the net's nearest
# M5 strap east of the row end, up to the net's first M6 strap. The
# derivative's bottom rows begin beside the west lane's region caches, whose
# own straps stand over the macros only, so those rails met VDD first 7.4 um
# further east, and the port buffers of the first south pins there dropped
# 3.16%.
set supply_stubs {}
if {$revision eq "DEEP"} {
  set supply_stubs {{VDD 0.28}}
}

# placement
# Repair keeps flops in LVT with a scan twin, and leaves out the smallest
# drive strengths, which crowd the lower metals.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDFL* SDFH*_R SDFH*_SL}
set place_density 0.68
# densities in percent above the bank row and in its centre gap
set north_band_density 25
set centre_gap_density 20
# The intake's write-data registers each drive one bank of every group.
# Global placement packed them and their buffers under the mouth of the third
# bank channel from the west edge, whose lower end then overflowed, so the
# derivative keeps sites free beside each of them.
if {$revision eq "DEEP"} {
  set write_data_registers {u_intake.write_data*}
  set register_padding 4
}
set place_seed 1
# Each port that meets logic directly gets a buffer of its own beside its pin.
set port_buffer_cell BUFx4_ASAP7_75t_R
set setup_margin 0

# clock tree
# LVT buffers of 12 and more on a tree estimated on M5
set clock_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 40
# Each SRAM clock pin hangs on a clock gate of its own, fed from up to this
# many levels above the leaf of its nearest flop. The level and the gate's
# size and threshold are those that bring the pin nearest the flops' mean
# arrival plus the offset (ps); the RVT gates fill the steps of about 50 ps
# between tree levels that the LVT sizes alone left, which put pins up to
# 40 ps early once routed.
set macro_clock_levels 4
set macro_clock_offset 0
# Revision B and the derivative read the flops' mean with every gate on the
# highest net it may take, whose load their feed buffers below then take off
# the tree, so their pins aimed at that mean ended up to 45 ps after the port
# registers' mean at the slow corner. They aim 15 ps earlier.
if {$revision ne "A"} { set macro_clock_offset -15 }
set macro_gate_cells {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}
# A feed and size whose clock edge at the gate or at the macro pin is slower
# than this at the slow corner on estimated wires (ps) rank behind those
# within it. The own clock tree check bounds these edges at 80 ps at the slow
# corner and 60 ps at the typical one, as sign-off bounds register clock pins.
set macro_gate_slew 60
# Revisions A and B count the edge at the gate's clock pin too. The
# derivative's bank row stands far from the leaves, where that took feeds up
# to 70 ps late, so it counts the edge at the macro pin alone.
set macro_gate_input_slew [expr {$revision ne "DEEP"}]
# A pin that still arrives more than this ahead of the target (ps) takes a
# delay buffer in front of its gate, of the size that brings it nearest.
set macro_gate_early 20
set macro_gate_delays {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_R}
# Gates that share a tree net above the leaves, this many or more, take a
# clock buffer of their own, of one of these sizes. With feed buffers for
# groups of 2, revision A's bank write data paths missed setup by 111 ps on
# global routes (release 2.1), and with every gate on the tree 9 gates on one
# BUFx16f net above five leaves put its port registers 54 ps after their
# mean (release 2.2's netlist), so A buffers groups of 6 or more: 15.1 ps
# from the mean at SS and setup met on that netlist.
set macro_gate_group [expr {$revision eq "A" ? 6 : 2}]
set macro_feed_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The fast corner reads hold with estimated wires, so a little is kept in hand.
set hold_margin 0
# hold buffers at most, in percent of the cells
set hold_buffer_percent 40

# routing
# Hold on global routes is repaired without margin, because every hold buffer
# lands in the crowded SRAM channels; the ECO takes what extraction shows.
set route_hold_margin 0
# Capacity held back for the detailed router, per layer. M2 and M3 carry the
# pin access, and the upper layers have few pins to reach.
set route_adjustments {M2 0.40 M3 0.30 M4-M7 0.10}
# detailed routing starts only within this setup miss on global routes, in ps.
# Setup on extracted wires has come out 12 to 66 ps better than on global
# routes (revision B: -52.9 ps there, +12.9 ps extracted), and the ECO
# repairs what is left.
set route_setup_limit 80
# Detailed routing also starts with up to this many tracks over the adjusted
# capacity, where every gcell edge still has free tracks. The overflow sits in
# the mouths of the bank channels, and the router cleared routes of 47 tracks
# (revision A) and of 106 (revision B, 7% less area) there to no violation.
set route_overflow_limit 150
# Revision B's global route of aea1b80's netlist ends 162 tracks over, most of
# them above the prefetcher's hold registers beside the second context pair
# (x = 40 to 80 um, y = 80 to 100 um), and the router cleared them to no
# violation with setup met at SS (runs/grant_host_data.rst).
if {$revision eq "B"} { set route_overflow_limit 200 }
# The derivative's global route should end without overflow. Release 1.x's
# plan ended with 5 to 8 tracks under the bank row and at bank pin edges, and
# stepping 2's gates at the bank clock pins, their feed buffers and its spare
# groups add nets there, an open item, so its detailed routing starts within
# 30 (25 tracks, one on each gcell edge, on release 2.0's netlist).
if {$revision eq "DEEP"} {
  set route_overflow_limit 30
  # No pin stands on M5 (the banks' pins are on M4), and over the banks it
  # is the one vertical layer beside M7, so the derivative holds back less of
  # it. The M6 and M7 straps already take more than 10% of those layers.
  set route_adjustments {M2 0.40 M3 0.30 M4 0.10 M5 0.05 M6-M7 0.10}
}

# scan
set scan_chains 32
# height of the bands in which a chain keeps a clock gate's flops together, um
set scan_band 5
# and not within this distance below the bank row, um
set scan_band_clearance 15
set apb_chain 31
set scan_master_prefix SDFH

# ECO
# Margins on the flow's extracted wires, in ps. On the same routed layout
# the flow's extraction reads 13% more net capacitance than sign-off's, so
# sign-off read hold at the fast corner 2.4 ps worse and setup at the slow
# corner 7 ps better. The hold margin is sign-off's 3 ps plus that spread.
set eco_hold_margin 6
set eco_setup_margin 5
# The derivative's sign-off read a hold buffer at 364 ps of slew at SS, over
# the library's 320 ps, where the ECO's hold repair had put a BUFx2 on a bank
# row's read address, and a scan input path 11 ps short in func at SS, where
# the flow read 1 ps to spare. Its ECO repairs slew after the hold repair, with
# no margin (percent; a margin of 20 rerouted 1,891 nets and cost 6 ps of setup
# at SS), and keeps more setup in hand (ps).
if {$revision eq "DEEP"} {
  set eco_slew_margin 0
  set eco_setup_margin 15
}
# Shift-mode repair pads every endpoint below its margin, and those that meet
# hold narrowly there are shared with functional paths, whose setup the
# padding costs. A margin just below zero repairs only the endpoints that fail.
set shift_hold_margin -0.1
# delay cell on a reset input that keeps less than the ECO's margin in shift mode
set reset_hold_buffer BUFx2_ASAP7_75t_R
# SRAM clock gates are resized on the extracted wires where their pins end
# more than this from the port registers' mean (ps). The clock tree check
# allows 33.9 ps at the functional period. A gate takes only a size whose
# edge at its macro pin stays within the second bound at the slow corner,
# against the clock tree check's 80 ps there.
set macro_clock_margin 28.0
set macro_gate_routed_slew 75
# A new register of a functional ECO joins the nearest clock leaf that
# already drives registers of its own lane, taken from the first index in its
# name. Revisions A and B take the nearest leaf of the same clock, as released.
set eco_lane_leaves [expr {$revision eq "DEEP"}]

# finish
# each threshold implant needs its own fillers
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# report
set last_stage final
