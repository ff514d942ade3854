source flow/settings.tcl
set_thread_count $threads

# One part of the views in each session: the abstract, one SDC or one corner's
# timing model. With several corners loaded, a model mixes their clock-to-output
# delays, and OpenSTA cannot take back an input delay that has a reference pin.
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "abstract"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views/$revision"}]
set work_dir $views_dir/work
file mkdir $work_dir
set corner [expr {$view in {SS TT FF} ? $view : "SS"}]
set spef $views_dir/$design.spef
set model_sdc $work_dir/timing_model.sdc

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }
read_db $build_dir/final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
puts [format "views: revision %s, %s, %.3f x %.3f um, from %s" $revision $view \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $build_dir]

switch $view {
  abstract {
    # layout, netlist and scan chains
    file copy -force $build_dir/final.gds $views_dir/$design.gds
    file copy -force $build_dir/final.v $views_dir/$design.v
    file copy -force $build_dir/scan_chains.txt $views_dir/${design}_scan_chains.txt

    # abstract
    # Signal layers are blocked over the whole die, and the supply straps on M8
    # and M9 become the ports of VDD and VSS, so the top sees every strap with
    # its net. The abstract writer gives M8 only as an obstruction.
    write_abstract_lef -bloat_occupied_layers $work_dir/abstract_raw.lef
    set straps [open $work_dir/supply_straps.txt w]
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} continue
          set layer [[$box getTechLayer] getName]
          if {$layer ni {M8 M9}} continue
          puts $straps [format "%s %s %.3f %.3f %.3f %.3f" $net_name $layer \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
      }
    }
    close $straps
    exec python3 flow/abstract_lef.py --raw $work_dir/abstract_raw.lef --straps $work_dir/supply_straps.txt \
      --signal-layers [join [lmap level {1 2 3 4 5 6 7} { set layer M$level }] ,] --out $views_dir/$design.lef >@ stdout 2>@ stderr

    # parasitics
    # The kit's rules hold one model, the typical one, so this file serves
    # every corner.
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef

    # pin order
    exec python3 scripts/def_pins.py --def $build_dir/final.def --out $views_dir/${design}_pins.txt >@ stdout 2>@ stderr

    # constraints of the timing models
    # The driving cell would be counted into every arc of the model, and the
    # top applies its own OCV derates, so both are left out. The derate of the
    # typical-only SRAM views stays.
    set source [open $func_sdc]
    set lines [split [read $source] \n]
    close $source
    set dropped {^\s*set_driving_cell\s|^set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay$}
    set kept [lsearch -all -inline -not -regexp $lines $dropped]
    if {[lsearch -regexp $kept {set_driving_cell}] >= 0} { error "views: a driving cell of $func_sdc is still in the timing models' constraints" }
    puts "views: [expr {[llength $lines] - [llength $kept]}] lines of $func_sdc left out of the timing models"
    set target [open $model_sdc w]
    puts -nonewline $target [join $kept \n]
    close $target
  }

  func - shift {
    # each mode as the layout was timed, with the built tree
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc [set ${view}_sdc]
    write_sdc $views_dir/${design}_$view.sdc
  }

  SS - TT - FF {
    read_spef $spef
    set ::clock_tree_built 1
    read_sdc $model_sdc
    report_checks -path_delay min_max -format end -group_path_count 1
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
  }

  default {
    error "views: VIEW is abstract, func, shift, SS, TT or FF, not $view"
  }
}
