# ----------------------------------------------------------------------
# tundra_elenc_shift.sdc    scan shift mode constraints
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------
# Both clocks come from the tester at 100 MHz while the chains shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk pclk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk pclk}]

# ----------------------------------------------------------------------
# mode
# ----------------------------------------------------------------------
# test mode holds both internal resets released
set_case_analysis 1 [get_ports test_mode]

# scan flip-flops shift and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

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
# Every port is held to 5 ns of the 10 ns tester period. The resets are
# asynchronous and take only the set_max_delay bound below.
set core_outside [at_mean_arrival core_clk]
set core_in  [get_ports {src_valid src_data[*] base_valid base_data[*] base_frame_start
                         base_row_start base_comp[*] coef_ready rec_ready bits_valid bits_count[*]
                         scan_in[*] scan_en test_mode}]
set core_out [get_ports {src_ready base_ready coef_valid coef_data[*] coef_qp[*] coef_first coef_last
                         coef_frame_start rec_valid rec_data[*] rec_first rec_last rec_frame_start
                         bits_ready scan_out[*]}]
set_input_delay  {*}$core_outside -max 5000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 5000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out

# ----------------------------------------------------------------------
# pclk interfaces
# ----------------------------------------------------------------------
set apb_outside [at_mean_arrival pclk]
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_outside -max 5000 $apb_in
set_input_delay  {*}$apb_outside -min 0    $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0    $apb_out

# ----------------------------------------------------------------------
# crossings
# ----------------------------------------------------------------------
# Both resets are asynchronous and reach only the first stage of their
# two-flop synchronizers, so each is bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_ports {core_rst_n presetn}]

# asynchronous reset inputs have no hold relation
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Both clocks come from the tester in phase, so every path between them
# is timed as within one clock, setup and hold, at every corner. Chain 6
# passes from core_clk flops through a lockup latch to the pclk flops
# and through a second one back to core_clk flops; both hops are timed
# here, so a latch on the wrong phase or one missing would show as a
# hold miss.
#
# The synchronizers' first stages are plain flops outside the chains;
# what they take while the chains shift is never shifted out, and their
# inputs change on the other clock. Only they keep the crossing bound.
set sync_first [get_pins {u_regs/u_request_sync.stage1*/D
                          u_apb_if/u_acknowledge_sync.stage1*/D
                          u_apb_if/u_core_running_sync.stage1*/D}]

# synchronizer inputs, bounded to one core period
set_max_delay 941 -ignore_clock_latency -to $sync_first

# synchronizer inputs have no hold relation to their own clock
set_false_path -hold -to $sync_first
