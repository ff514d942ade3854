source flow/settings.tcl

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set skew_pct 5.0
set skew_floor 30.0
# clock slew bound at the SRAM clock pins and their gates, ps: sign-off's
# sharp-edge bound on clock pins at the typical corner (60 ps), held at the
# fast corner too, and a third more at the slow corner, whose edges are about
# that much slower in this kit
set clock_slew_limit [dict get {SS 80.0 TT 60.0 FF 60.0} $corner]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs $corner] { read_liberty $lib }
read_def $::env(CHECK_DEF)
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
if {[info exists ::env(CHECK_SPEF)] && [file exists $::env(CHECK_SPEF)]} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated"
}
puts "clock tree: mode $mode, corner $corner, $parasitics parasitics"

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  # an unclocked pin reads as infinite
  if {![string is double -strict $value] || abs($value) > 1e9} { return "" }
  return $value
}

# registers at the ports
# Traced through the netlist from every data port: forward from inputs and
# back from outputs, through any cell that is not a register, clock gate or
# macro. Test controls and the asynchronous resets are no data ports.
set block [ord::get_db_block]
set skipped {clk apb_clk scan_en test_mode rst_n apb_rst_n}
proc is_stop {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [string match ICG* [$master getName]]}
}
set port_registers [dict create]
set visited [dict create]
set forward {}
set backward {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $skipped || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  if {[$bterm getIoType] eq "INPUT"} { lappend forward $net } else { lappend backward $net }
}
while {[llength $forward]} {
  set net [lindex $forward end]
  set forward [lrange $forward 0 end-1]
  if {[dict exists $visited f[$net getId]]} continue
  dict set visited f[$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $scan_master_prefix* [[$inst getMaster] getName]]} {
      dict set port_registers [string map {\\ {}} [$inst getName]] 1
    } elseif {![is_stop $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend forward [$output getNet] }
      }
    }
  }
}
while {[llength $backward]} {
  set net [lindex $backward end]
  set backward [lrange $backward 0 end-1]
  if {[dict exists $visited b[$net getId]]} continue
  dict set visited b[$net getId] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match $scan_master_prefix* [[$inst getMaster] getName]]} {
      dict set port_registers [string map {\\ {}} [$inst getName]] 1
    } elseif {![is_stop $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend backward [$input getNet] }
      }
    }
  }
}
puts "clock tree: [dict size $port_registers] port registers"
set register_clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]]
  if {[dict exists $port_registers $name]} { lappend register_clock_pins $name $pin }
}

set failures 0
foreach clock [all_clocks] {
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  set limit [expr {max($skew_pct / 100.0 * $period, $skew_floor)}]

  # port registers of this clock
  set arrivals {}
  set names {}
  foreach {name pin} $register_clock_pins {
    set pin_clocks [lmap pin_clock [get_property $pin clocks] { get_full_name $pin_clock }]
    if {$clock_name ni $pin_clocks} continue
    set value [arrival $pin]
    if {$value eq ""} continue
    lappend arrivals $value
    lappend names $name
  }
  if {![llength $arrivals]} {
    puts "FAIL: $clock_name has no port register with a clock arrival"
    incr failures
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set early [tcl::mathfunc::min {*}$arrivals]
  set late [tcl::mathfunc::max {*}$arrivals]
  set worst [expr {max($late - $mean, $mean - $early)}]
  set verdict [expr {$worst <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { incr failures }
  puts [format "%s: %s port registers %d, insertion %.1f ps (%.1f to %.1f), skew %.1f ps, %.1f ps from the mean, limit %.1f ps" \
    $verdict $clock_name [llength $arrivals] $mean $early $late [expr {$late - $early}] $worst $limit]

  # SRAM clock pins against the same mean
  # Every SRAM clock pin is driven by a clock gate of its own. Where the mode
  # lets the gate pass the clock (func), the pin's arrival keeps the port
  # registers' bound; where scan_en holds the gate closed (shift), the pin must
  # be a constant 0 and the gate's own clock pin must take the tree's clock.
  # Each gated macro clock pin keeps the clock slew limit; the edge at the
  # gates' own clock pins is reported.
  if {$clock_name ne "core_clk"} continue
  set macro_pins 0
  foreach inst [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![string match *clk [get_property $pin lib_pin_name]]} continue
      incr macro_pins
      set pin_name [get_full_name $pin]
      set gate ""
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property $cell ref_name]]} { set gate $cell }
      }
      if {$gate eq ""} {
        puts "FAIL: $pin_name is not driven by a clock gate"
        incr failures
        continue
      }
      set gate_clock [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
      set held [expr {[sta::pin_sim_logic_value $pin] eq "0"}]
      set value [arrival $pin]
      if {$held} {
        if {$value ne ""} {
          puts "FAIL: $pin_name is held at 0 and still has a clock arrival"
          incr failures
          continue
        }
        if {[arrival $gate_clock] eq ""} {
          puts "FAIL: [get_full_name $gate_clock] has no clock arrival"
          incr failures
          continue
        }
        lappend held_pins $pin_name
        set slew_pins {}
      } else {
        if {$value eq ""} {
          puts "FAIL: $pin_name has no clock arrival"
          incr failures
          continue
        }
        set offset [expr {$value - $mean}]
        if {abs($offset) > $limit} {
          puts [format "FAIL: %s at %.1f ps, %.1f ps from the port registers' mean, limit %.1f ps" $pin_name $value $offset $limit]
          incr failures
          continue
        }
        lappend macro_offsets $offset
        set slew_pins [list $pin]
      }
      set gate_slew [get_property $gate_clock slew_max_rise]
      if {[string is double -strict $gate_slew]} { lappend gate_slews $gate_slew }
      foreach slew_pin $slew_pins {
        set slew [get_property $slew_pin slew_max_rise]
        if {![string is double -strict $slew] || $slew > $clock_slew_limit} {
          puts [format "FAIL: %s has a clock slew of %s ps, limit %.1f ps" [get_full_name $slew_pin] $slew $clock_slew_limit]
          incr failures
        } else {
          lappend macro_slews $slew
        }
      }
    }
  }
  if {!$macro_pins} {
    puts "FAIL: no SRAM clock pin found"
    incr failures
  }
  if {[info exists macro_offsets]} {
    puts [format "pass: %d gated SRAM clock pins within %.1f to %.1f ps of the port registers' mean" \
      [llength $macro_offsets] [tcl::mathfunc::min {*}$macro_offsets] [tcl::mathfunc::max {*}$macro_offsets]]
  }
  if {[info exists held_pins]} {
    puts "pass: [llength $held_pins] SRAM clock pins held at 0 by their gates, each gate clocked by the tree"
  }
  if {[info exists macro_slews]} {
    puts [format "pass: clock slew at the gated SRAM clock pins at most %.1f ps, limit %.1f ps" \
      [tcl::mathfunc::max {*}$macro_slews] $clock_slew_limit]
  }
  if {[info exists gate_slews]} {
    puts [format "clock tree: clock slew at the gates' own clock pins at most %.1f ps (not bounded)" [tcl::mathfunc::max {*}$gate_slews]]
  }
}

if {$failures} {
  puts "clock tree: $failures failed in mode $mode at corner $corner"
  exit 1
}
