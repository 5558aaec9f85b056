# ----------------------------------------------------------------------
# pins.tcl    port groups on the edges beside their macros
# ----------------------------------------------------------------------

set src_ram    [find_macro fakeregfile_128x64 {*u_src_ram[./]*}]
set base_ram   [find_macro fakeregfile_128x64 {*u_base_ram[./]*}]
set pred_ram   [find_macro fakeregfile_128x64 {*u_pred_ram[./]*}]
set level_ram0 [find_macro fakeregfile_128x64 {*u_level_ram0[./]*}]
set level_ram1 [find_macro fakeregfile_128x64 {*u_level_ram1[./]*}]
set out_ram    [find_macro fakeregfile_128x64 {*u_out_ram[./]*}]
set curve_ram  [find_macro fakeram7_64x256    {*u_curve_ram[./]*}]

# free spans of each edge, 2 um clear of the macros and their keep-outs
set west_y0   [expr {[edge $base_ram yMax] + 2}]
set west_y1   [expr {[edge $src_ram yMin] - 2}]
set west_mid  [expr {($west_y0 + $west_y1) / 2}]
set east_y0   [expr {[edge $out_ram yMax] + 2}]
set east_y1   [expr {[edge $level_ram1 yMin] - 2}]
set east_mid  [expr {($east_y0 + $east_y1) / 2}]
set north_x0  [expr {[edge $curve_ram xMax] + $keepout + 2}]
set north_x1  [expr {[edge $level_ram0 xMin] - 2}]
set north_mid [expr {$north_x0 + 0.6 * ($north_x1 - $north_x0)}]
set south_x0  [expr {[edge $base_ram xMax] + $keepout + 2}]
set south_x1  [expr {[edge $pred_ram xMin] - 2}]

# inputs west, outputs east, control north, scan south
set_io_pin_constraint -region left:$west_mid-$west_y1    -pin_names [get_ports {src_*}]
set_io_pin_constraint -region left:$west_y0-$west_mid    -pin_names [get_ports {base_*}]
set_io_pin_constraint -region right:$east_mid-$east_y1   -pin_names [get_ports {coef_*}]
set_io_pin_constraint -region right:$east_y0-$east_mid   -pin_names [get_ports {rec_*}]
set_io_pin_constraint -region top:$north_x0-$north_mid   -pin_names [get_ports {apb_* pclk presetn}]
set_io_pin_constraint -region top:$north_mid-$north_x1   -pin_names [get_ports {bits_* core_clk core_rst_n}]
set_io_pin_constraint -region bottom:$south_x0-$south_x1 -pin_names [get_ports {scan_* test_mode}]
place_pins -hor_layers $pin_layer_x -ver_layers $pin_layer_y
