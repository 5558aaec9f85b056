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

# The exceptions between the clocks name the crossings listed in the
# sign-off configuration, so that any other path between core_clk and
# pclk is timed as within one clock, and fails.

# pclk to core_clk: the APB request enters core_clk through a two-flop
# synchronizer, bounded to one core period
set request_sync [get_pins {u_regs/u_request_sync.stage1*/D}]
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_apb_if/request$*}] -to $request_sync

# the synchronizer's input has no hold relation to core_clk
set_false_path -hold -from [get_cells {u_apb_if/request$*}] -to $request_sync

# The address, strobes, direction and write data stay stable while the
# request is up, and the core takes them only after the synchronized
# request rises: bounded to one core period wherever they go in core_clk.
set request_fields [get_cells {u_apb_if/request_address* u_apb_if/request_strobe*
                               u_apb_if/request_write$* u_apb_if/request_write_data*}]
set_max_delay 941 -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]

# held fields have no hold relation to core_clk
set_false_path -hold -from $request_fields -to [get_clocks core_clk]

# core_clk to pclk: the acknowledge returns through a two-flop
# synchronizer, bounded the same way
set acknowledge_sync [get_pins {u_apb_if/u_acknowledge_sync.stage1*/D}]
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_regs/acknowledge$*}] -to $acknowledge_sync

# the synchronizer's input has no hold relation to pclk
set_false_path -hold -from [get_cells {u_regs/acknowledge$*}] -to $acknowledge_sync

# The read data and error flag stay stable while the acknowledge is up,
# and the APB side takes them only after the synchronized acknowledge
# rises: bounded to one core period wherever they go in pclk.
set acknowledge_fields [get_cells {u_regs/acknowledge_read_data* u_regs/acknowledge_error*}]
set_max_delay 941 -ignore_clock_latency -from $acknowledge_fields -to [get_clocks pclk]

# held fields have no hold relation to pclk
set_false_path -hold -from $acknowledge_fields -to [get_clocks pclk]

# The core's reset state enters pclk through a two-flop synchronizer,
# so that the APB side answers with PSLVERR while the core is in reset.
set running_sync [get_pins {u_apb_if/u_core_running_sync.stage1*/D}]
set_max_delay 941 -ignore_clock_latency -from [get_cells {u_core_reset_sync.sync_out*}] -to $running_sync

# the synchronizer's input has no hold relation to pclk
set_false_path -hold -from [get_cells {u_core_reset_sync.sync_out*}] -to $running_sync

# Chain 6 passes between the clocks through two lockup latches. With
# scan_en at 0 no flop takes its scan input, but the timer still checks
# the hop into it; the hop keeps the crossing bound. The latches come
# with the chains, after placement; the stages before read no lockups.
set lockups [get_cells -quiet {scan_lockup_*}]
if {[llength $lockups] > 0} {
  # the lockup hops, bounded to one core period
  set_max_delay 941 -ignore_clock_latency -from $lockups

  # the lockup hops have no hold relation while the chains are idle
  set_false_path -hold -from $lockups
}
