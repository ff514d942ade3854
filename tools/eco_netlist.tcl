# The router's own netlist update: registers, macros and ports take the
# signals of the patched netlist, cells that still serve stay, and the
# wires of every changed net are removed.
update_netlist $::eco_netlist
