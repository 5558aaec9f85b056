# ----------------------------------------------------------------------
# compare_views.tcl    Liberty port slack against the block's sign-off
# ----------------------------------------------------------------------

# Run as, for COMPARE_CORNER slow or fast:
#   COMPARE_STEP=block openroad -exit scripts/compare_views.tcl
#   COMPARE_STEP=model sta -exit scripts/compare_views.tcl
# The model step times a top that holds only the Liberty model, in the
# environment that the block step measured on the layout, so that the
# two slacks of a port differ only by what the model leaves out.
set step   $::env(COMPARE_STEP)
set corner $::env(COMPARE_CORNER)
set work   $::env(COMPARE_WORK)
set ports  $::env(COMPARE_PORTS)
set tag    [dict get {slow ss fast ff} $corner]
set side   [dict get {slow max fast min} $corner]
set facts  $work/block_$tag.txt
file mkdir $work

# ----------------------------------------------------------------------
# block
# ----------------------------------------------------------------------
# For an input the slack is that of its worst path to a register, and
# for an output that of the path to it. Each path also gives the
# external delay as sign-off applied it, counted from the reference
# register's clock arrival: the arrival at an input and the required
# time at an output, in ps from the clock's edge at its source.
if {$step eq "block"} {
  set corners [list $corner]
  source flow/setup.tcl
  if {[info exists ::env(COMPARE_RESULTS)]} {
    set results $::env(COMPARE_RESULTS)
  }

  # As in sign-off: the SDC picks its reference registers on the
  # extracted layout, and the SPEF is read again for the SDC's loads.
  read_db $results/6_final.odb
  read_spef $results/6_final.spef
  set ::clock_tree_built 1
  read_sdc $func_sdc
  read_spef $results/6_final.spef

  # An SRAM on a port path is one of its cone's ends, so the worst path
  # to or from every end is enough to find it.
  proc srams {object from side} {
    if {$from eq "-from"} {
      set cone  [find_timing_paths -from $object -path_delay $side -group_path_count 100000]
      set other endpoint
    } else {
      set cone  [find_timing_paths -to $object -path_delay $side -group_path_count 100000 \
                   -endpoint_path_count 100000 -unique_paths_to_endpoint]
      set other startpoint
    }
    set count 0
    foreach end $cone {
      set pin [get_property $end $other]
      if {![$pin is_top_level_port] &&
          [[[$pin instance] cell] name] in {fakeregfile_128x64 fakeram7_64x256}} {
        incr count
      }
    }
    return $count
  }

  # A search frees the paths of the one before, so each path is read
  # before the next search.
  set out [open $facts w]
  foreach port $ports {
    set object [get_ports $port]
    set from   [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set path   [find_timing_paths $from $object -path_delay $side]
    if {[llength $path] == 0} {
      error "no $side path [string trimleft $from -] $port"
    }
    set slack [get_property $path slack]
    if {$from eq "-from"} {
      set time [get_property [lindex [get_property $path points] 0] arrival]
    } else {
      set time [get_property [lindex [get_property $path points] end] arrival]
      set time [expr {$side eq "max" ? $time + $slack : $time - $slack}]
    }
    puts $out [format "port %s %.3f %.3f %d" $port $slack $time [srams $object $from $side]]
  }

  # Every signal port, for the paths that end at an SRAM. The cones are
  # the same at both corners, so the slow one alone is searched.
  if {$side eq "max"} {
    set surveyed 0
    set reaching {}
    foreach object [concat [all_inputs -no_clocks] [all_outputs]] {
      set from [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
      incr surveyed
      if {[srams $object $from $side] > 0} {
        lappend reaching [get_full_name $object]
      }
    }
    puts $out "survey $surveyed [llength $reaching] [lsort -dictionary $reaching]"
  }
  close $out
  puts "block: written to $facts"
  exit
}

# ----------------------------------------------------------------------
# top of the model
# ----------------------------------------------------------------------
# The top's ports join the block's pins one to one. The Liberty names
# each bit as a pin, so the top's buses are rebuilt from the names.
set model    $::env(COMPARE_MODEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $tag]_nldm_220122.lib.gz
read_liberty $model

set widths     {}
set directions {}
set pin        ""
set lib_file   [open $model]
foreach line [split [read $lib_file] "\n"] {
  if {[regexp {^\s*pin\("([^"\[]+)(?:\[(\d+)\])?"\)} $line -> pin index]} {
    set bit [expr {$index eq "" ? -1 : $index}]
    if {![dict exists $widths $pin] || [dict get $widths $pin] < $bit} {
      dict set widths $pin $bit
    }
  } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
    dict set directions $pin $direction
    set pin ""
  }
}
close $lib_file

set top     $work/views_top.v
set verilog [open $top w]
puts $verilog "module views_top ([join [dict keys $widths] {, }]);"
set connections {}
dict for {pin high} $widths {
  set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
  puts $verilog "  [dict get $directions $pin] $range$pin;"
  lappend connections ".$pin\($pin\)"
}
puts $verilog "  tundra_elenc u_block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $top
link_design views_top

# ----------------------------------------------------------------------
# environment of the functional SDC
# ----------------------------------------------------------------------
# The same drivers on every input, the clocks' too, loads, uncertainty
# and derates. Each port's external delay is set so that its arrival or
# required time is the one that the block step found.
create_clock -name core_clk -period 941   [get_ports core_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set block_slack {}
set block_srams {}
set survey      ""
set facts_file  [open $facts]
foreach line [split [read $facts_file] "\n"] {
  if {[regexp {^survey (\d+) (\d+) ?(.*)} $line -> surveyed reaching names]} {
    set survey [format "signal ports with a path that ends at an SRAM: %d of %d %s" $reaching $surveyed $names]
  }
  if {![regexp {^port (\S+) (\S+) (\S+) (\d+)} $line -> port slack time srams]} {
    continue
  }
  dict set block_slack $port $slack
  dict set block_srams $port $srams
  set object [get_ports $port]
  set clock  [expr {[string match apb_* $port] ? "pclk" : "core_clk"}]
  set period [expr {$clock eq "pclk" ? 10000.0 : 941.0}]
  if {[get_property $object direction] eq "input"} {
    set_input_delay -clock $clock -$side $time $object
  } elseif {$side eq "max"} {
    set uncertainty [expr {$clock eq "pclk" ? 300.0 : 28.0}]
    set_output_delay -clock $clock -max [expr {$period - $uncertainty - $time}] $object
  } else {
    set_output_delay -clock $clock -min [expr {8.0 - $time}] $object
  }
}
close $facts_file

# ----------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------
# sign-off's slack of a port in its own report, in ps
proc signoff_slack {file port input side} {
  set found ""
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
      continue
    }
    set endpoint   [lindex $fields 5]
    set startpoint [lindex $fields 6]
    if {($input && $startpoint eq $port) || (!$input && $endpoint eq $port)} {
      set ps [expr {[lindex $fields 4] * 1000.0}]
      if {$found eq "" || $ps < $found} {
        set found $ps
      }
    }
  }
  close $handle
  return $found
}

# The block session must give sign-off's own figure, or the sign-off
# report belongs to another database and nothing is compared.
set report_file $::env(COMPARE_SIGNOFF)
if {![file readable $report_file]} {
  error "no sign-off timing report $report_file"
}
puts [format "%s at %s, slack in ps" [dict get {max setup min hold} $side] [string toupper $tag]]
puts [format "%-16s %-4s %10s %10s %10s %10s %6s" port dir sign-off block model difference srams]
foreach port $ports {
  set object [get_ports $port]
  set input  [expr {[get_property $object direction] eq "input"}]
  set path   [find_timing_paths [expr {$input ? "-from" : "-to"}] $object -path_delay $side]
  set model_slack [get_property $path slack]
  set report [signoff_slack $report_file $port $input $side]
  if {$report eq ""} {
    error "no slack of $port in $report_file"
  }
  if {abs($report - [dict get $block_slack $port]) > 0.5} {
    error "the block session gives $port [dict get $block_slack $port] ps, sign-off's report $report ps"
  }
  puts [format "%-16s %-4s %10.1f %10.1f %10.1f %+10.1f %6d" $port [expr {$input ? "in" : "out"}] \
    $report [dict get $block_slack $port] $model_slack [expr {$model_slack - $report}] \
    [dict get $block_srams $port]]
}
if {$survey ne ""} {
  puts $survey
}
