# ----------------------------------------------------------------------
# tundra_elenc_func.sdc    functional mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------
create_clock -name core_clk -period 941   [get_ports core_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]

# ----------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------
# test mode off in functional operation
set_case_analysis 0 [get_ports test_mode]

# scan shift off in functional operation
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------
# drivers, loads and derates
# ----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs get 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeram7_64x256}]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# core_clk interfaces
# ----------------------------------------------------------------------
set core_outside [at_mean_arrival core_clk]

# src: frame fetch across the die
set src_in  [get_ports {src_valid src_data[*]}]
set src_out [get_ports src_ready]
set_input_delay  {*}$core_outside -max 470 $src_in
set_input_delay  {*}$core_outside -min 0   $src_in
set_output_delay {*}$core_outside -max 470 $src_out
set_output_delay {*}$core_outside -min 0   $src_out

# base: adjacent base encoder
set base_in  [get_ports {base_valid base_data[*] base_frame_start base_row_start base_comp[*]}]
set base_out [get_ports base_ready]
set_input_delay  {*}$core_outside -max 375 $base_in
set_input_delay  {*}$core_outside -min 0   $base_in
set_output_delay {*}$core_outside -max 375 $base_out
set_output_delay {*}$core_outside -min 0   $base_out

# coef: adjacent entropy coder
set coef_in  [get_ports coef_ready]
set coef_out [get_ports {coef_valid coef_data[*] coef_qp[*] coef_first coef_last coef_frame_start}]
set_input_delay  {*}$core_outside -max 375 $coef_in
set_input_delay  {*}$core_outside -min 0   $coef_in
set_output_delay {*}$core_outside -max 375 $coef_out
set_output_delay {*}$core_outside -min 0   $coef_out

# rec: frame writer far away
set rec_in  [get_ports rec_ready]
set rec_out [get_ports {rec_valid rec_data[*] rec_first rec_last rec_frame_start}]
set_input_delay  {*}$core_outside -max 470 $rec_in
set_input_delay  {*}$core_outside -min 0   $rec_in
set_output_delay {*}$core_outside -max 470 $rec_out
set_output_delay {*}$core_outside -min 0   $rec_out

# bits: entropy coder
set bits_in  [get_ports {bits_valid bits_count[*]}]
set bits_out [get_ports bits_ready]
set_input_delay  {*}$core_outside -max 375 $bits_in
set_input_delay  {*}$core_outside -min 0   $bits_in
set_output_delay {*}$core_outside -max 375 $bits_out
set_output_delay {*}$core_outside -min 0   $bits_out

# scan ports idle
set scan_in  [get_ports {scan_in[*] scan_en test_mode}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 375 $scan_in
set_input_delay  {*}$core_outside -min 0   $scan_in
set_output_delay {*}$core_outside -max 375 $scan_out
set_output_delay {*}$core_outside -min 0   $scan_out

# core reset
set_input_delay  {*}$core_outside -max 375 [get_ports core_rst_n]
set_input_delay  {*}$core_outside -min 0   [get_ports core_rst_n]

# ----------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]

# apb
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 5000 $apb_in
set_input_delay  {*}$apb_outside -min 0    $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0    $apb_out

# apb reset
set_input_delay  {*}$apb_outside -max 375 [get_ports presetn]
set_input_delay  {*}$apb_outside -min 0   [get_ports presetn]

# ----------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------
# Both resets are asynchronous and reach only the first stage of their
# two-flop synchronizers, so each is bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]

# asynchronous reset inputs have no hold relation
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# The APB request enters core_clk through a two-flop synchronizer, and
# the address and write data stay stable while it is up. Each path from
# pclk to core_clk is one of these, bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]

# pclk and core_clk are asynchronous
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# The acknowledge returns through a two-flop synchronizer with the read
# data held stable under it, bounded the same way.
set_max_delay 941 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]

# core_clk and pclk are asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
