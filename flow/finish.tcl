source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build_dir/[stage_input eco_shift].odb

set block [ord::get_db_block]

# fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires.
filler_placement $fill_cells
global_connect
check_placement

# views
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [list TAPCELL* {*}$fill_cells] $build_dir/final.v

# GDS
# The cells come from the platform's GDS, the wires from the final DEF. The
# SRAM stand-ins have no layout, so their cells stay empty.
set gds_files [lmap vt {L R SL} { set path $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
exec python3 flow/merge_gds.py --tech $platform_dir/KLayout/asap7.lyt --def $build_dir/final.def --out $build_dir/final.gds \
  --lef $tech_lef {*}$cell_lefs {*}$macro_lefs --gds {*}$gds_files --black-box {*}$macro_masters >@ stdout 2>@ stderr
