# the bad input of the memory gate tests: the gate's enable registered one
# cycle late, as review item S1 describes, ahead of the cell and of the
# wrappers' check
s/^  assign gate_on = enable & ~scan_en;$/  always_ff @(posedge clock)\
    gate_on <= enable \& ~scan_en;/
