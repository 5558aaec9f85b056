# ----------------------------------------------------------------------
# floorplan.tcl    outline, macros, pins, taps, grid and scan flops
# ----------------------------------------------------------------------

source flow/setup.tcl

# ----------------------------------------------------------------------
# netlist
# ----------------------------------------------------------------------
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# clock gates kept from the RTL
set clock_gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr clock_gates
  }
}
puts "clock gates: $clock_gates ICG cells in the netlist"

# ----------------------------------------------------------------------
# outline
# ----------------------------------------------------------------------
# Cells and macros fill 47% of the core. The die is 1.5 times as wide as
# tall, and the core keeps 2.16 um inside it, a common multiple of the
# site, the row and the M4 track, so macros on the core grid are on
# track too.
set utilization  0.47
set aspect       1.5
set margin       2.16
set row_height   0.270
set site_width   0.054

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area  [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# die height h solves (aspect h - 2 margin) (h - 2 margin) = core area
set die_h [expr {($margin * ($aspect + 1) + sqrt(pow($margin * ($aspect + 1), 2) -
                 $aspect * (4 * $margin * $margin - $core_area))) / $aspect}]
set die_h [expr {round($die_h / $row_height) * $row_height}]
set die_w [expr {round($aspect * $die_h / $site_width) * $site_width}]
puts [format "outline from synthesis: die %.3f x %.3f um, core %.1f um2" $die_w $die_h $core_area]

# Once the RTL is frozen, the design's settings fix the outline at the
# result of the lines above for its frozen synthesis.
if {[info exists fixed_outline]} {
  lassign $fixed_outline die_w die_h
}

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $margin $margin [expr {$die_w - $margin}] [expr {$die_h - $margin}]]
source $platform/openRoad/make_tracks.tcl

# kept for the floorplan check, which holds the outline to its target
odb::dbDoubleProperty_create $block synth_cell_area_um2  $cell_area
odb::dbDoubleProperty_create $block synth_macro_area_um2 $macro_area

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_w $die_h [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $cell_area $macro_area]

# ----------------------------------------------------------------------
# reserved M7 channel
# ----------------------------------------------------------------------
# A third of the M7 tracks, as one full-height channel over the middle
# third of the die, carries the chip's frame-memory bus.
set m7_pitch   0.064
set m7_offset  0.016
set channel_x0 [expr {$m7_offset + round(($die_w / 3 - $m7_offset) / $m7_pitch) * $m7_pitch - $m7_pitch / 2}]
set channel_x1 [expr {$m7_offset + round((2 * $die_w / 3 - $m7_offset) / $m7_pitch) * $m7_pitch - $m7_pitch / 2}]
puts [format "M7 channel: x %.3f to %.3f um" $channel_x0 $channel_x1]

# ----------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------
set src_ram    [find_macro fakeregfile_128x64 {*u_src_ram[./]*}]
set base_ram   [find_macro fakeregfile_128x64 {*u_base_ram[./]*}]
set pred_ram   [find_macro fakeregfile_128x64 {*u_pred_ram[./]*}]
set level_ram0 [find_macro fakeregfile_128x64 {*u_level_ram0[./]*}]
set level_ram1 [find_macro fakeregfile_128x64 {*u_level_ram1[./]*}]
set out_ram    [find_macro fakeregfile_128x64 {*u_out_ram[./]*}]
set curve_ram  [find_macro fakeram7_64x256    {*u_curve_ram[./]*}]

set regfile_w [expr {[[$src_ram getMaster] getWidth] / double($dbu)}]
set regfile_h [expr {[[$src_ram getMaster] getHeight] / double($dbu)}]
set sram_w    [expr {[[$curve_ram getMaster] getWidth] / double($dbu)}]
set sram_h    [expr {[[$curve_ram getMaster] getHeight] / double($dbu)}]

# Macro corners snap down to the site in x, and in y to 2.16 um, which
# holds both the rows and the M4 tracks of the SRAM pins.
proc on_grid {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
set grid_x $site_width
set grid_y 2.16

# Every macro stands upright. The LEF pins face west, so MY faces east.
set north_regfile_y [on_grid [expr {$core_y1 - $regfile_h}] $core_y0 $grid_y]
set north_sram_y    [on_grid [expr {$core_y1 - $sram_h}]    $core_y0 $grid_y]
set east_regfile_x  [on_grid [expr {$core_x1 - $regfile_w}] $core_x0 $grid_x]

# input stores in the west corners, pins toward the input buffer
place_macro -macro_name [$src_ram getName]  -orientation MY \
  -location [list $core_x0 $north_regfile_y]
place_macro -macro_name [$base_ram getName] -orientation MY \
  -location [list $core_x0 $core_y0]

# Curve store on the north edge behind the source keep-out, pins east
# toward the mapper. The 10 um of rows between keep-out and SRAM stay
# long enough to hold their own taps.
set curve_x [on_grid [expr {$core_x0 + $regfile_w + 2 * $keepout}] $core_x0 $grid_x]
place_macro -macro_name [$curve_ram getName] -orientation MY \
  -location [list $curve_x $north_sram_y]

# Prediction store on the south edge just east of the reserved channel,
# pins east toward the reconstruction. No macro stands under the
# channel, where its grid could not reach M8.
set pred_x [on_grid [expr {$channel_x1 + 3.0}] $core_x0 $grid_x]
place_macro -macro_name [$pred_ram getName] -orientation MY \
  -location [list $pred_x $core_y0]

# level stores face each other across the zigzag array in the north-east
set level1_x $east_regfile_x
set level0_x [on_grid [expr {$level1_x - 3 * $keepout - $regfile_w}] $core_x0 $grid_x]
place_macro -macro_name [$level_ram0 getName] -orientation MY \
  -location [list $level0_x $north_regfile_y]
place_macro -macro_name [$level_ram1 getName] -orientation R0 \
  -location [list $level1_x $north_regfile_y]

# output store in the south-east corner, pins toward the reconstruction
place_macro -macro_name [$out_ram getName] -orientation R0 \
  -location [list $east_regfile_x $core_y0]

# ----------------------------------------------------------------------
# keep-outs
# ----------------------------------------------------------------------
# A soft blockage keeps global placement out of the 10 um in front of
# each macro's pins. Legalized hold and repair buffers may still use it.
set macros [list $src_ram $base_ram $curve_ram $pred_ram $level_ram0 $level_ram1 $out_ram]
foreach macro $macros {
  set x0 [edge $macro xMin]
  set x1 [edge $macro xMax]
  set y0 [edge $macro yMin]
  set y1 [edge $macro yMax]
  foreach iterm [$macro getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_x [expr {[[$iterm getBBox] xMin] / double($dbu)}]
      break
    }
  }
  if {abs($pin_x - $x0) < abs($pin_x - $x1)} {
    create_blockage -soft -region [list [expr {$x0 - $keepout}] $y0 $x0 $y1]
  } else {
    create_blockage -soft -region [list $x1 $y0 [expr {$x1 + $keepout}] $y1]
  }
}

# ----------------------------------------------------------------------
# pins
# ----------------------------------------------------------------------
source flow/pins.tcl

# ----------------------------------------------------------------------
# taps
# ----------------------------------------------------------------------
# Rows stop 2 um short of each macro. Every row left beside a macro is
# at least 14 um long, so each gets its own taps.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2 -halo_width_y 2

# ----------------------------------------------------------------------
# power grid and reserved M7 channel
# ----------------------------------------------------------------------
source flow/pdn.tcl
odb::dbObstruction_create $block [$tech findLayer M7] \
  [expr {round($channel_x0 * $dbu)}] 0 [expr {round($channel_x1 * $dbu)}] [expr {round($die_h * $dbu)}]

# ----------------------------------------------------------------------
# scan flops
# ----------------------------------------------------------------------
source flow/scan_swap.tcl

# ----------------------------------------------------------------------
# checks
# ----------------------------------------------------------------------

file mkdir $results
write_db $results/2_floorplan.odb
