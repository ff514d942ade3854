source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [corner_libs SS] { read_liberty $lib }
read_db $build_dir/[stage_input place].odb

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# the port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} { return [$inst getName] }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# scan flops by clock domain
set domain_of [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_master_prefix* [[$inst getMaster] getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk apb_clk}} { error "scan_stitch: [$inst getName] is clocked from '$clock'" }
  dict set domain_of [$inst getName] $clock
  lappend flops $inst
}

# first stages of synchronizers
# A flop whose data comes straight from an asynchronous reset port or from a
# register of the other clock must never end a chain.
set first_stages {}
foreach inst $flops {
  set origin [source_port [[$inst findITerm D] getNet]]
  if {$origin in {rst_n apb_rst_n}} {
    lappend first_stages [$inst getName]
  } elseif {[dict exists $domain_of $origin] && [dict get $domain_of $origin] ne [dict get $domain_of [$inst getName]]} {
    lappend first_stages [$inst getName]
  }
}

# A flop that takes data from the other clock through gates is held off the
# chain ends too. The walk follows each gate's A input, as the floorplan
# check does, and finds the derivative's register crossings that the walk
# above stops at.
proc gate_origin {net} {
  global scan_master_prefix
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match $scan_master_prefix* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
foreach inst $flops {
  set name [$inst getName]
  if {$name in $first_stages} continue
  set origin [gate_origin [[$inst findITerm D] getNet]]
  if {$origin in {rst_n apb_rst_n} || ([dict exists $domain_of $origin] && [dict get $domain_of $origin] ne [dict get $domain_of $name])} {
    lappend first_stages $name
  }
}
puts "scan_stitch: [llength $flops] flops, [llength $first_stages] synchronizer first stages and crossing registers"

# chains by location and clock gate
# Core flops are cut into vertical stripes of equal count, one per chain. Each
# chain runs down the west half of its stripe and back up the east half, so
# that both ends lie near the scan ports on the north edge. Each half is cut
# into bands, and within a band the flops of one clock net, the root's or a
# gate's, follow each other. Neighbours in a chain then share a clock gate and
# mostly a leaf of the tree. Ordered by place alone, three links in five
# crossed from one gate's tree to another's, and hold repair padded them with
# about 10,000 buffers. Taller bands save more buffers but lengthen the scan
# wires, which crowded the bank channels.
proc half_order {entries down} {
  global scan_band scan_band_top dbu
  set bands [dict create]
  foreach entry $entries {
    set y [lindex $entry 2]
    if {$y > $scan_band_top} {
      set entry [lreplace $entry 3 3 all]
      set band [expr {int($y / (0.27 * $dbu))}]
    } else {
      set band [expr {int($y / ($scan_band * $dbu))}]
    }
    dict lappend bands $band $entry
  }
  set order {}
  set direction [expr {$down ? "-decreasing" : "-increasing"}]
  foreach band [lsort -integer [expr {$down ? "-decreasing" : "-increasing"}] [dict keys $bands]] {
    set groups [dict create]
    foreach entry [dict get $bands $band] { dict lappend groups [lindex $entry 3] $entry }
    set keys {}
    dict for {net members} $groups {
      lappend keys [list $net [expr {[tcl::mathop::+ {*}[lmap entry $members { lindex $entry 1 }]] / [llength $members]}]]
    }
    # each group runs the other way from the one before
    foreach key [lsort -real -index 1 $keys] {
      set members [lsort -integer $direction -index 2 [dict get $groups [lindex $key 0]]]
      lappend order {*}[lmap entry $members { lindex $entry 0 }]
      set direction [expr {$direction eq "-decreasing" ? "-increasing" : "-decreasing"}]
    }
  }
  return $order
}
proc stripe_order {entries} {
  set entries [lsort -integer -index 1 $entries]
  set half [expr {[llength $entries] / 2}]
  concat [half_order [lrange $entries 0 [expr {$half - 1}]] 1] [half_order [lrange $entries $half end] 0]
}
set dbu [$block getDbUnitsPerMicron]

# Near the bank row the chains keep to plain place order, because the extra
# scan wires of the bands crowded the channel mouths there.
set scan_band_top [expr {$dbu * 1e9}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && ![string match *u_req_info* [$inst getName]]} {
    set scan_band_top [expr {min($scan_band_top, [[$inst getBBox] yMin] - $scan_band_clearance * $dbu)}]
  }
}
set core_flops {}
set apb_flops {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set entry [list [$inst getName] $x $y [[[$inst findITerm CLK] getNet] getName]]
  if {[dict get $domain_of [$inst getName]] eq "apb_clk"} { lappend apb_flops $entry } else { lappend core_flops $entry }
}
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [stripe_order [lrange $core_flops $first $last]]
}
dict set chains $apb_chain [stripe_order $apb_flops]

# no chain ends on a first stage
dict for {chain names} $chains {
  set end [expr {[llength $names] - 1}]
  set last $end
  while {$last >= 0 && [lindex $names $last] in $first_stages} { incr last -1 }
  if {$last < 0} { error "scan_stitch: chain $chain holds only synchronizer first stages" }
  if {$last != $end} {
    set names [concat [lreplace $names $last $last] [list [lindex $names $last]]]
    dict set chains $chain $names
  }
}

# stitch
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}
set record [open $build_dir/scan_chains.txt w]
puts $record "chain domain length inverted first last"
dict for {chain names} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach name $names {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low through a port buffer: its input takes the
  # chain's last output instead.
  set out_net [port_net "scan_out\[$chain\]"]
  set driver [driver_of $out_net]
  if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    [$block findBTerm "scan_out\[$chain\]"] disconnect
    [$block findBTerm "scan_out\[$chain\]"] connect $previous
  } else {
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    $input disconnect
    $input connect $previous
  }

  # SDFH has only QN, so every stage inverts
  set length [llength $names]
  set domain [dict get $domain_of [lindex $names 0]]
  puts $record "$chain $domain $length [expr {$length % 2}] [lindex $names 0] [lindex $names end]"
}
close $record

# tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} { incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}] }
  }
  if {!$loads} { odb::dbInst_destroy $inst }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

read_sdc $func_sdc
write_db $build_dir/scan_stitch.odb
write_def $build_dir/scan_stitch.def
write_verilog -remove_cells {TAPCELL*} $build_dir/scan_stitch.v
