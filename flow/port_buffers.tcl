# Each port whose net reaches logic other than a buffer or an inverter gets a
# buffer of its own beside its pin. Repair buffers already stand at most
# ports, so only the rest are added, and the south pin band stays clear.
proc buffer_logic_ports {} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set direct 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set direct 1 }
    }
    if {!$direct} continue
    set pin [$port getBBox]
    set location [list [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]]
    set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -location $location \
      -buffer_name port_buffer -net_name port_net]
    lappend buffers $buffer

    # An output's own logic loads stay before its buffer.
    if {[$port getIoType] eq "OUTPUT"} {
      set inst [$block findInst [get_full_name $buffer]]
      set input [[$inst findITerm A] getNet]
      set loads {}
      foreach iterm [[$port getNet] getITerms] {
        if {[$iterm getInst] ne $inst} { lappend loads $iterm }
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
  puts "port buffers: [llength $buffers] added"
  if {[llength $buffers] > 0} { set_dont_touch $buffers }
}

# Revision B keeps revision A's logic, so its repairs only size cells and add
# buffers. The option that says so is set in the tools' make include.
if {$revision eq "B" && [info exists ::env(REVISION_B_REPAIR)]} {
  set_opt_config {*}$::env(REVISION_B_REPAIR)
}
