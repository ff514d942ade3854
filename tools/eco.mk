# functional ECO: the command that brings a routed database to a new netlist,
# sourced by flow/eco1_patch.tcl
export ECO_NETLIST_HOOK := tools/eco_netlist.tcl
