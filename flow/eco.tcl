source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
define_corners slow fast
foreach lib [corner_libs SS] { read_liberty -corner slow $lib }
foreach lib [corner_libs FF] { read_liberty -corner fast $lib }
read_db $build_dir/[stage_input eco_hold].odb
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source flow/port_buffers.tcl

set block [ord::get_db_block]

source flow/eco_route.tcl

# parasitics of the routed wires, as the fast-corner hold stage extracted them
read_spef -corner slow $build_dir/[stage_input eco_hold].spef
read_spef -corner fast $build_dir/[stage_input eco_hold].spef
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: routed, setup WNS %.1f ps, hold WNS %.1f ps" $setup_before $hold_before]
report_checks -path_delay max -corner slow -group_path_count 5 -format end
report_checks -path_delay min -corner fast -group_path_count 5 -format end

# port register leaves
# The port registers farthest from the root arrive late against the mean of
# all port registers (revision B's north status registers by 35.6 ps at SS,
# against 33.9 ps allowed). Leaves that clock a port register more than
# port_leaf_margin after that mean are resized below. A BUFx12f in place of a
# BUFx8 took about 9.5 ps from a leaf of 31 sinks on B. The walk from the
# ports is the same as the clock tree check's.
set port_leaf_margin 26.0
set port_leaf_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc port_registers {block} {
  global scan_master_prefix
  set registers [dict create]
  set visited [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] in {clk apb_clk scan_en test_mode rst_n apb_rst_n} || [$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set pending [list [list $net [expr {[$bterm getIoType] eq "INPUT"}]]]
    while {[llength $pending]} {
      lassign [lindex $pending end] net forward
      set pending [lrange $pending 0 end-1]
      if {[dict exists $visited $forward.[$net getId]]} continue
      dict set visited $forward.[$net getId] 1
      foreach iterm [$net getITerms] {
        if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match $scan_master_prefix* [$master getName]]} {
          dict set registers [$inst getName] $inst
        } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
          foreach next [$inst getITerms] {
            if {($forward ? [$next isOutputSignal] : [$next isInputSignal]) && [$next getNet] ne "NULL"} {
              lappend pending [list [$next getNet] $forward]
            }
          }
        }
      }
    }
  }
  return [dict values $registers]
}

proc port_register_clocks {block} {
  set leaves [dict create]
  foreach inst [port_registers $block] {
    set pin [get_pins "[$inst getName]/CLK"]
    if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_full_name $clock }]} continue
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { dict lappend leaves [[$iterm getInst] getName] $pin }
    }
  }
  return $leaves
}
proc latest_arrival {pins} {
  set late ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
    if {$late eq "" || $arrival > $late} { set late $arrival }
  }
  return $late
}

set port_leaves [port_register_clocks $block]
set arrivals {}
dict for {name pins} $port_leaves {
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} { lappend arrivals $arrival }
  }
}
set port_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set late_leaves {}
dict for {name pins} $port_leaves {
  set late [latest_arrival $pins]
  if {$late ne "" && $late - $port_mean > $port_leaf_margin} { lappend late_leaves $name }
}
puts [format "eco: %d port registers, mean clock arrival %.1f ps, %d leaves later than %.1f ps after it" \
  [llength $arrivals] $port_mean [llength $late_leaves] $port_leaf_margin]

# Each late leaf takes the one resize, of itself or of a buffer up to three
# levels above it, clock gates passed through, that brings its port registers
# nearest the mean, unless an earlier resize above it has already done so. A leaf behind a clock gate became later when resized
# itself, as its larger input loaded the gate. Moving the port registers onto
# the leaf's input net read well on the routed parasitics but came out up to
# 37 ps late once the new wires were routed, so it is not tried.
proc arrival_spread {pins} {
  global port_mean
  set spread 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} continue
    set spread [expr {max($spread, abs($arrival - $port_mean))}]
  }
  return $spread
}
proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] ne "CLOCK" && ![string match BUF* [[$inst getMaster] getName]]} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal]} { return [$driver getInst] }
    }
  }
  return ""
}
proc resize_late_leaves {block leaves} {
  global port_leaves port_leaf_sizes port_leaf_margin
  foreach name $leaves {
    set pins [dict get $port_leaves $name]
    set candidates [list [$block findInst $name]]
    for {set level 0} {$level < 3} {incr level} {
      set driver [clock_driver [lindex $candidates end]]
      if {$driver eq ""} break
      lappend candidates $driver
    }
    set start [arrival_spread $pins]
    if {$start <= $port_leaf_margin} {
      puts [format "eco: leaf %s now %.1f ps from the mean, left as it is" $name $start]
      continue
    }
    set best [list $start {} {}]
    foreach inst $candidates {
      set original [[$inst getMaster] getName]
      set size [lsearch $port_leaf_sizes $original]
      if {$size < 0} continue
      foreach master [lrange $port_leaf_sizes [expr {$size + 1}] end] {
        $inst swapMaster [[ord::get_db] findMaster $master]
        set spread [arrival_spread $pins]
        if {$spread < [lindex $best 0]} { set best [list $spread $inst $master] }
      }
      $inst swapMaster [[ord::get_db] findMaster $original]
    }
    lassign $best spread inst master
    if {$inst eq "" || $start - $spread < 1.0} {
      puts [format "eco: leaf %s at %.1f ps from the mean, no resize helps" $name $start]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    puts [format "eco: leaf %s from %.1f to %.1f ps from the mean, %s to %s" $name $start $spread [$inst getName] $master]
  }
}

# SRAM clock pins
# Each macro clock gate was sized at the clock tree stage on estimated wires.
# On the extracted wires a gate whose macro pin ends more than the margin
# from the port registers' mean takes the size that brings it nearest to that
# mean. Only sizes are tried, so the extracted wires stay valid for the choice.
proc macro_clock_pins {gate} {
  set pins {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} { lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
  }
  return $pins
}
proc is_macro_gate {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} { return 0 }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}
proc resize_macro_clocks {block gates} {
  global macro_gate_cells macro_gate_routed_slew
  foreach gate $gates {
    set pins [macro_clock_pins $gate]
    set original [[$gate getMaster] getName]
    set start [arrival_spread $pins]
    set best [list $start $original]
    foreach master $macro_gate_cells {
      $gate swapMaster [[ord::get_db] findMaster $master]
      set spread [arrival_spread $pins]
      # a size whose edge at the macro pin is slower than the bound on
      # extracted wires is not taken
      set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max_rise }]]
      if {$slew > $macro_gate_routed_slew} continue
      if {$spread < [lindex $best 0]} { set best [list $spread $master] }
    }
    lassign $best spread master
    $gate swapMaster [[ord::get_db] findMaster $master]
    puts [format "eco: %s from %.1f to %.1f ps from the mean, %s to %s" [$gate getName] $start $spread $original $master]
  }
}
set late_macros {}
if {[info exists macro_clock_margin]} {
  foreach inst [$block getInsts] {
    if {![is_macro_gate $inst]} continue
    if {[arrival_spread [macro_clock_pins $inst]] > $macro_clock_margin} { lappend late_macros $inst }
  }
  puts [format "eco: %d SRAM clock gates drive pins more than %.1f ps from the port registers' mean" [llength $late_macros] $macro_clock_margin]
}

# The ECO runs where setup or hold keeps less than its margin, which
# covers the difference between this extraction and sign-off's. It follows
# the fast-corner hold stage, so that setup that the padding cost is mended
# with both corners in view.
if {![info exists eco_slew_margin] && ![llength $late_leaves] && ![llength $late_macros] && $setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin} {
  puts "eco: nothing to mend"
  write_db $build_dir/eco.odb
  write_def $build_dir/eco.def
  file copy -force $build_dir/[stage_input eco_hold].spef $build_dir/eco.spef
  file copy -force $build_dir/[stage_input eco_hold]_drc.rpt $build_dir/eco_drc.rpt
} else {
  set before [cells_as_routed $block]

  # repair on the extracted wires
  global_route -start_incremental
  resize_late_leaves $block $late_leaves
  resize_macro_clocks $block $late_macros
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  # hold buffers that drive a bank's address pins across its row can leave
  # a slow edge at the slow corner
  if {[info exists eco_slew_margin]} {
    repair_design -slew_margin $eco_slew_margin
  }
  buffer_logic_ports
  detailed_placement
  check_placement

  route_again $block $before eco

  write_db $build_dir/eco.odb
  write_def $build_dir/eco.def

  extract_corners eco
  puts [format "eco: after, setup WNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [worst_slack -min]]
}
