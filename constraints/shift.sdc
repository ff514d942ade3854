source /opt/signoff/sdc.tcl

set core_period 677.9
set shift_period 10000.0

# clocks
create_clock -name core_clk -period $shift_period [get_ports clk]
create_clock -name apb_clk -period $shift_period [get_ports apb_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode: the port resets bypass the synchronizers
set_case_analysis 1 [get_ports {test_mode scan_en}]

# abutting drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM macros have a typical view only
foreach macro {fakeregfile_128x64 fakeregfile_32x46 fakeram7_64x28 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# east edge: APB slave and its reset
set apb_clock [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_input_delay {*}$apb_clock -max 4000 $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max 4000 $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# chain 31 holds the APB registers
set_input_delay {*}$apb_clock -max [expr {0.5 * $shift_period}] [get_ports {scan_in[31]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$apb_clock -max [expr {0.5 * $shift_period}] [get_ports {scan_out[31]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[31]}]

# every other port at half the shift period
set core_clock [at_mean_arrival core_clk]
set chain_inputs {}
set chain_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend chain_inputs "scan_in\[$chain\]"
  lappend chain_outputs "scan_out\[$chain\]"
}
set core_inputs [get_ports [concat {rst_n wqe_valid wqe_last wqe_data* req_ready cpl_valid cpl_data* cpl_tag* cpl_last cpl_err pl_credit xlt_req_ready xlt_fill_valid xlt_fill_kind xlt_fill_lane* xlt_fill_data* xlt_fill_err xlt_fill_last sts_ready} $chain_inputs]]
set core_outputs [get_ports [concat {wqe_ready req_valid req_addr* req_len* req_tag* cpl_credit* cpl_flush pl_valid pl_data* pl_bytes* pl_sop pl_eop pl_eom pl_err pl_wqe* pl_flush xlt_req_valid xlt_req_kind xlt_req_lane* xlt_req_addr* xlt_fill_ready xlt_flush sts_valid sts_wqe* sts_qp* sts_code* sts_bytes*} $chain_outputs]]
set_input_delay {*}$core_clock -max [expr {0.5 * $shift_period}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {0.5 * $shift_period}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clock domain crossings
# Core and APB registers meet only through the synchronizer wrapper, and every
# chain stays in one domain. Each crossing wire keeps its functional bound of
# one core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the same bound from the APB side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so hold has no meaning across them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# the same from the APB side
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
