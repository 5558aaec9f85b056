# ----------------------------------------------------------------------
# setup.tcl    libraries and settings shared by the layout stages
# ----------------------------------------------------------------------

# The Makefile names the design, and each design has its own settings.
set design    [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tundra_elenc"}]
set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(FLOW_BUILD)
set results   $build/results/asap7/$design/base
source flow/settings/$design.tcl

# ----------------------------------------------------------------------
# libraries
# ----------------------------------------------------------------------
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs  [list $platform/lef/fakeregfile_128x64.lef \
                      $platform/lef/fakeram7_64x256.lef]

# Placement judges setup at the slow corner alone. The stages from the
# clock tree on set corners to "slow fast" first, so that hold is
# repaired at the fast corner. The SRAM views are typical only and serve
# both corners.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag  [dict get {slow SS fast FF} $corner]
  set libs {}
  foreach vt {LVT SLVT} {
    lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
                 $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                 $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
                 $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib \
                 $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  lappend libs $platform/lib/NLDM/fakeregfile_128x64.lib \
               $platform/lib/NLDM/fakeram7_64x256.lib
  foreach lib $libs {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# ----------------------------------------------------------------------
# cells
# ----------------------------------------------------------------------
# as in synthesis, but scan flops and clock gates may be resized
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_ASAP7_75t_* ICGx*DC_ASAP7*}

# The kit's hold delay cells fall under *xp* above. Hold repair alone
# may use the LVT ones, through with_hold_cells: one HB cell gives the
# delay of two or three BUFx2 in less area (Liberty at FF, run 07).
set hold_cells  {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# In scan shift both clocks run in phase, and only the synchronizers'
# inputs keep an exception between them (tundra_elenc_shift.sdc). Hold
# repair, which reads the functional constraints with the scan enable
# free, therefore drops the functional hold exceptions on the other
# crossings, which the functional constraints leave in these variables.
proc time_crossings_in_phase {} {
  unset_path_exceptions -hold -from $::request_fields -to [get_clocks core_clk]
  unset_path_exceptions -hold -from $::acknowledge_fields -to [get_clocks pclk]
  if {[llength $::lockups] > 0} {
    unset_path_exceptions -hold -from $::lockups
  }
}

proc with_hold_cells {script} {
  unset_dont_use $::hold_cells
  set failed [catch {uplevel 1 $script} result options]
  set_dont_use $::hold_cells
  return -options $options $result
}
set tap_cell    TAPCELL_ASAP7_75t_L
set site        asap7sc7p5t

# ----------------------------------------------------------------------
# layers
# ----------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M5-M6
set pin_layer_x    M4
set pin_layer_y    M5

# ----------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------
set keepout  10.0

proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# one side of an instance's box in um: xMin, yMin, xMax or yMax
proc edge {inst side} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getBBox] $side] / double($dbu)}]
}
