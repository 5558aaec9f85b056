# ----------------------------------------------------------------------
# setup.tcl    libraries and settings shared by the layout stages
# ----------------------------------------------------------------------

set design    tundra_elenc
set platform  $::env(FLOW_HOME)/platforms/asap7
set build     $::env(FLOW_BUILD)
set results   $build/results/asap7/$design/base
set func_sdc  constraints/tundra_elenc_func.sdc

# ----------------------------------------------------------------------
# libraries
# ----------------------------------------------------------------------
set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs  [list $platform/lef/fakeregfile_128x64.lef \
                      $platform/lef/fakeram7_64x256.lef]

# slow corner only: setup is what placement judges
set slow_libs {}
foreach vt {LVT SLVT} {
  lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
                    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
                    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
                    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
                    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform/lib/NLDM/fakeregfile_128x64.lib \
                  $platform/lib/NLDM/fakeram7_64x256.lib

foreach lib $slow_libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------
# cells
# ----------------------------------------------------------------------
# as in synthesis, but scan flops and clock gates may be resized
set dont_use    {*x1p*_ASAP7* *xp*_ASAP7* SDFL* DFFHQx4_ASAP7_75t_* ICGx*DC_ASAP7*}
set tap_cell    TAPCELL_ASAP7_75t_L
set site        asap7sc7p5t

# ----------------------------------------------------------------------
# layers
# ----------------------------------------------------------------------
set signal_layers  M2-M7
set clock_layers   M4-M7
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
