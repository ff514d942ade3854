source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build_dir/[stage_input floorplan].odb
read_sdc $func_sdc

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails on M1 and M2, sparse straps on M5 to M7 and a full mesh on M8 and M9,
# whose straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7 M8 M9} strap [list $m5_strap $m6_strap $m7_strap $m8_strap $m9_strap] {
  lassign $strap strap_width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $strap_width -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 and V8 cuts at the default pitch break the via spacing rules of the
# deck, so both connections take a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids
# The SRAMs carry their supply on M4 bars. Dense M5 straps over each macro
# join those bars to the core grid's M6 straps, which repeat every 5.4 um so
# that the 6 um region caches meet both nets. The grid's halo stays inside the
# rows' own, or the rails next to a macro get no via.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [join $macro_masters |] -halo $macro_grid_halo
lassign $macro_strap strap_width pitch offset
add_pdn_stripe -grid memories -layer M5 -width $strap_width -pitch $pitch -offset $offset
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

write_db $build_dir/pdn.odb
write_def $build_dir/pdn.def
