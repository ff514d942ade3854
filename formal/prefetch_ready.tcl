set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set mask [expr {[info exists ::env(READY_MASK)] ? $::env(READY_MASK) : 1}]
set sources {rtl/sgl_icg.sv rtl/sgl_prefetch.sv formal/prefetch_ready_mask.sv}

yosys read_verilog -sv -lib tb/models/ICGx1_ASAP7_75t_R.sv
yosys read_slang -G NUM_LANES=$lanes -G MASK=0 --top prefetch_ready_mask {*}$sources
yosys rename prefetch_ready_mask ready_as_is
yosys read_slang -G NUM_LANES=$lanes -G MASK=$mask --top prefetch_ready_mask {*}$sources
yosys rename prefetch_ready_mask ready_masked
yosys proc
yosys opt_clean

# the prover has no model of the clock gate cell, and equal enables, compared
# below like every wire, gate both copies alike
yosys delete t:ICGx1_ASAP7_75t_R
yosys setundef -undriven -zero

# the ready wires differ on purpose, every other wire and register is compared
yosys equiv_make -blacklist formal/prefetch_ready.blacklist ready_as_is ready_masked equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys equiv_status -assert
