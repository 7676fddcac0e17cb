# Meissa-CCP, constraints shared by the functional and shift modes.
# The mode file creates the clocks and any case analysis before it sources this file.

# port environment of the neighbors' registered ports. The timing views are
# written without the drivers, because the timing model would count the clock
# port's driver into every arc.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# transition limits
set_max_transition 120 [current_design]
set_max_transition 120 [all_inputs]
set_max_transition 120 [all_outputs]
set_max_transition 60 -clock_path [all_clocks]

# OCV of 5% and the 5% aging derate on every cell delay, data and clock
set_timing_derate -cell_delay -late 1.10
set_timing_derate -cell_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -net_delay -early 0.95

# The SRAM macros have a typical view only, so they take 10% of OCV on top of aging.
set_timing_derate -cell_delay -late 1.15 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

proc set_port_budget {clock in_share out_share inputs outputs} {
  set period [get_property [get_clocks $clock] period]
  set outside [at_mean_arrival $clock]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max [expr {$in_share * $period}] $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max [expr {$out_share * $period}] $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# reconstruction write-back, west edge
set_port_budget clk 0.45 0.40 [get_ports {rec_luma_valid rec_luma_data[*] rec_luma_mask[*] rec_luma_row[*] rec_luma_col[*] rec_chroma_valid rec_chroma_data[*] rec_chroma_mask[*] rec_chroma_comp rec_chroma_row[*] rec_chroma_col[*]}] [get_ports {rec_luma_ready rec_chroma_ready}]

# conventional prediction in, east edge
set_port_budget clk 0.40 0.40 [get_ports {conv_valid conv_data[*]}] [get_ports conv_ready]

# final prediction out, east edge
set_port_budget clk 0.40 0.40 [get_ports pred_ready] [get_ports {pred_valid pred_data[*] pred_comp pred_last}]

# commands, north edge
set_port_budget clk 0.55 0.40 [get_ports {cmd_valid cmd_data[*]}] [get_ports cmd_ready]

# register port, north edge, half of its own period each way
set_port_budget reg_clk 0.50 0.50 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}] [get_ports {reg_ack reg_rdata[*]}]

# Scan chains take half of their clock's period outside the block, in both
# modes. Chains 0 to 15 run on clk, chain 16 on reg_clk.
set_port_budget clk 0.50 0.50 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_port_budget reg_clk 0.50 0.50 [get_ports {scan_in[16]}] [get_ports {scan_out[16]}]

# The crossing from reg_clk to clk carries configuration that the reg_clk
# registers hold steady while a toggle passes a two-flop synchronizer, so only
# the skew between its bits matters. It is bounded to one core period.
set crossing_bound 689.6
set_max_delay -ignore_clock_latency -from [all_registers -clock reg_clk] -to [all_registers -clock clk] $crossing_bound
# Hold is meaningless on the reg_clk to clk crossing, which is bounded above.
set_false_path -hold -from [all_registers -clock reg_clk] -to [all_registers -clock clk]

# Status goes from clk to reg_clk by the same held-data and toggle scheme, so it
# takes the same bound.
set_max_delay -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock reg_clk] $crossing_bound
# Hold is meaningless on the clk to reg_clk crossing, which is bounded above.
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock reg_clk]

# rst_n and reg_rst_n are asynchronous and enter the design only through
# two-flop synchronizers, so they get a delay bound instead of a budget.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] $crossing_bound
# The asynchronous resets have no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
