# ----------------------------------------------------------------------
# compare_views.tcl    Liberty port slack against the block's timing
# ----------------------------------------------------------------------

# Run as, for COMPARE_CORNER slow or fast:
#   COMPARE_STEP=block openroad -exit scripts/compare_views.tcl
#   COMPARE_STEP=model sta -exit scripts/compare_views.tcl
# The model step times a top that holds only the Liberty model, in the
# environment that the block step measured on the layout, so that the
# two slacks of a port differ only by what the model leaves out. With
# COMPARE_MARGINS it writes each port's margin for the model's generator,
# and with COMPARE_SIGNOFF it holds the model to sign-off's own report.
set step   $::env(COMPARE_STEP)
set corner $::env(COMPARE_CORNER)
set work   $::env(COMPARE_WORK)
set tag    [dict get {slow ss fast ff} $corner]
set side   [dict get {slow max fast min} $corner]
set facts  $work/block_$tag.txt
file mkdir $work

# ----------------------------------------------------------------------
# block
# ----------------------------------------------------------------------
# Every signal port, in the functional mode. For an input the slack is
# that of its worst path to a register, and for an output that of the
# path to it. Each path also gives the external delay as sign-off
# applied it, counted from the reference register's clock arrival: the
# arrival at an input and the required time at an output, in ps from
# the clock's edge at its source. A port that case analysis holds has
# no path, and is listed as such.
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
  set clock_ports [get_ports {core_clk pclk}]
  set ports {}
  foreach object [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $clock_ports $object] < 0} {
      lappend ports [get_full_name $object]
    }
  }
  set out      [open $facts w]
  set reaching {}
  foreach port [lsort -dictionary $ports] {
    set object    [get_ports $port]
    set direction [get_property $object direction]
    set from      [expr {$direction eq "input" ? "-from" : "-to"}]
    set path      [find_timing_paths $from $object -path_delay $side]
    if {[llength $path] == 0} {
      puts $out [format "none %s %s" $port $direction]
      continue
    }
    set slack [get_property $path slack]
    if {$from eq "-from"} {
      set clock [get_full_name [get_property $path endpoint_clock]]
      set time  [get_property [lindex [get_property $path points] 0] arrival]
    } else {
      set clock [get_full_name [get_property $path endpoint_clock]]
      set time  [get_property [lindex [get_property $path points] end] arrival]
      set time  [expr {$side eq "max" ? $time + $slack : $time - $slack}]
    }
    puts $out [format "port %s %s %s %.3f %.3f" $port $direction $clock $slack $time]
    if {$side eq "max" && [srams $object $from $side] > 0} {
      lappend reaching $port
    }
  }

  # The cones are the same at both corners, so the slow one alone is
  # searched for SRAMs.
  if {$side eq "max"} {
    puts $out "survey [llength $ports] [llength $reaching] $reaching"
  }
  close $out
  puts "block: [llength $ports] signal ports written to $facts"
  exit
}

# ----------------------------------------------------------------------
# top of the model
# ----------------------------------------------------------------------
# The top's ports join the block's pins one to one. The Liberty names
# each bit as a pin, so the top's buses are rebuilt from the names, and
# the block's cell is the one that it holds.
set model    $::env(COMPARE_MODEL)
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_[string toupper $tag]_nldm_220122.lib.gz
read_liberty $model

set cells      {}
set widths     {}
set directions {}
set pin        ""
set lib_file   [open $model]
foreach line [split [read $lib_file] "\n"] {
  if {[regexp {^\s*cell\s*\("([^"]+)"\)} $line -> cell]} {
    lappend cells $cell
  } elseif {[regexp {^\s*pin\("([^"\[]+)(?:\[(\d+)\])?"\)} $line -> pin index]} {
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
if {[llength $cells] != 1} {
  error "expected one cell in $model, found [llength $cells]"
}

set top     $work/views_top_$tag.v
set verilog [open $top w]
puts $verilog "module views_top ([join [dict keys $widths] {, }]);"
set connections {}
dict for {pin high} $widths {
  set range [expr {$high < 0 ? "" : "\[$high:0\] "}]
  puts $verilog "  [dict get $directions $pin] $range$pin;"
  lappend connections ".$pin\($pin\)"
}
puts $verilog "  [lindex $cells 0] u_block ([join $connections {, }]);"
puts $verilog "endmodule"
close $verilog
read_verilog $top
link_design views_top

# ----------------------------------------------------------------------
# environment of the functional SDC
# ----------------------------------------------------------------------
# The same drivers on every input, the clocks' too, loads, uncertainty,
# case analysis and derates. Each port's external delay is set so that
# its arrival or required time is the one that the block step found.
create_clock -name core_clk -period 941   [get_ports core_clk]
create_clock -name pclk     -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28  [get_clocks core_clk]
set_clock_uncertainty -hold  8   [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold  8   [get_clocks pclk]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set ports       {}
set block_slack {}
set block_clock {}
set held        {}
set survey      ""
set facts_file  [open $facts]
foreach line [split [string trimright [read $facts_file] "\n"] "\n"] {
  if {[regexp {^survey (\d+) (\d+) ?(.*)$} $line -> surveyed reaching names]} {
    set survey [format "signal ports with a path that ends at an SRAM: %d of %d %s" $reaching $surveyed $names]
  } elseif {[regexp {^none (\S+) (input|output)$} $line -> port direction]} {
    lappend ports $port
    lappend held $port
  } elseif {[regexp {^port (\S+) (input|output) (core_clk|pclk) (\S+) (\S+)$} $line -> port direction clock slack time]} {
    lappend ports $port
    dict set block_slack $port $slack
    dict set block_clock $port $clock
    set object [get_ports $port]
    set period [expr {$clock eq "pclk" ? 10000.0 : 941.0}]
    if {$direction eq "input"} {
      set_input_delay -clock $clock -$side $time $object
    } elseif {$side eq "max"} {
      set uncertainty [expr {$clock eq "pclk" ? 300.0 : 28.0}]
      set_output_delay -clock $clock -max [expr {$period - $uncertainty - $time}] $object
    } else {
      set_output_delay -clock $clock -min [expr {8.0 - $time}] $object
    }
  } else {
    error "unread line in $facts: $line"
  }
}
close $facts_file
if {[llength $ports] == 0} {
  error "no ports in $facts"
}

# the model's slack at every port, or none
set model_slack {}
foreach port $ports {
  set object [get_ports $port]
  set input  [expr {[get_property $object direction] eq "input"}]
  set path   [find_timing_paths [expr {$input ? "-from" : "-to"}] $object -path_delay $side]
  if {[llength $path] > 0} {
    dict set model_slack $port [get_property $path slack]
  }
}

# A port must have a path in both or in neither.
foreach port $ports {
  if {[dict exists $block_slack $port] != [dict exists $model_slack $port]} {
    error [format "%s has a %s path on the layout %s and %s in the model" $port $side \
      [expr {[dict exists $block_slack $port] ? "" : "none"}] \
      [expr {[dict exists $model_slack $port] ? "one" : "none"}]]
  }
}

# ----------------------------------------------------------------------
# margins for the generator
# ----------------------------------------------------------------------
# Where the model reads better than the layout, the port's arcs take
# the difference and 0.2 ps more. A port that reads worse keeps its
# arcs. The derates above scale an output's clock-to-output arc but not
# an input's constraint, so an output's tables move by the difference
# over the derate.
if {[info exists ::env(COMPARE_MARGINS)]} {
  set derate [dict get {max 1.05 min 0.95} $side]
  set out    [open $::env(COMPARE_MARGINS) w]
  puts $out "# side $side"
  foreach port $ports {
    if {![dict exists $block_slack $port]} {
      continue
    }
    set better [expr {[dict get $model_slack $port] - [dict get $block_slack $port] + 0.2}]
    if {$better <= 0.0} {
      continue
    }
    if {[get_property [get_ports $port] direction] eq "output"} {
      set better [expr {$better / $derate}]
    }
    puts $out [format "margin %s %.2f" $port [expr {ceil($better * 100.0) / 100.0}]]
  }
  close $out
  puts "model: margins written to $::env(COMPARE_MARGINS)"
  exit
}

# ----------------------------------------------------------------------
# comparison with sign-off
# ----------------------------------------------------------------------
# sign-off's slack of each port in its own report, in ps: an input's
# worst path that starts at it, and an output's path that ends at it
set report_file $::env(COMPARE_SIGNOFF)
if {![file readable $report_file]} {
  error "no sign-off timing report $report_file"
}
set report {}
set rows   0
set handle [open $report_file]
foreach line [split [read $handle] "\n"] {
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $side} {
    continue
  }
  incr rows
  set ps [expr {[lindex $fields 4] * 1000.0}]
  foreach port [lsort -unique [lrange $fields 5 6]] {
    if {![dict exists $report $port] || $ps < [dict get $report $port]} {
      dict set report $port $ps
    }
  }
}
close $handle
if {$rows == 0} {
  error "no $side slack rows in $report_file"
}

# The block session must give sign-off's own figure wherever the report
# has the port's worst path, or the report belongs to another database.
# The report keeps each endpoint's worst path, so an input whose worst
# path ends where another path is worse shows there with a better slack
# or not at all, and takes the block session's figure.
set limit     1.0
set checked   0
set from_block {}
set misses    {}
set worst     ""
set pessimism {}
set far       {}
puts [format "%s at %s, slack in ps" [dict get {max setup min hold} $side] [string toupper $tag]]
puts [format "%-22s %-4s %-8s %10s %10s %10s %10s" port dir clock sign-off block model difference]
foreach port $ports {
  set direction [string range [get_property [get_ports $port] direction] 0 2]
  if {![dict exists $block_slack $port]} {
    puts [format "%-22s %-4s %-8s %10s %10s %10s %10s" $port $direction - none none none -]
    continue
  }
  set block [dict get $block_slack $port]
  if {[dict exists $report $port]} {
    set signoff [dict get $report $port]
  } else {
    set signoff ""
  }
  if {$signoff ne "" && abs($signoff - $block) <= 0.5} {
    set source report
  } elseif {$signoff ne "" && ($direction eq "out" || $signoff < $block)} {
    error "the block session gives $port $block ps, sign-off's report $signoff ps"
  } else {
    set signoff $block
    set source block
    lappend from_block $port
  }
  set model      [dict get $model_slack $port]
  set difference [expr {$model - $signoff}]
  incr checked
  lappend pessimism [expr {-$difference}]
  if {$worst eq "" || $difference > [lindex $worst 1]} {
    set worst [list $port $difference]
  }
  if {$difference > $limit} {
    lappend misses $port
  }
  if {$difference < -20.0} {
    lappend far [format "%s %.1f" $port [expr {-$difference}]]
  }
  puts [format "%-22s %-4s %-8s %10.1f %10.1f %10.1f %+10.1f%s" $port $direction \
    [dict get $block_clock $port] \
    $signoff $block $model $difference [expr {$source eq "block" ? " *" : ""}]]
}

# summary
set pessimism [lsort -real $pessimism]
set count     [llength $pessimism]
set median    [expr {$count % 2 ? [lindex $pessimism [expr {$count / 2}]] :
                     ([lindex $pessimism [expr {$count / 2 - 1}]] + [lindex $pessimism [expr {$count / 2}]]) / 2.0}]
puts ""
puts [format "ports compared: %d of %d, %d held by case analysis with no path in either" \
  $checked [llength $ports] [llength $held]]
puts [format "inputs whose worst path sign-off's report leaves out (block session's figure, marked *): %d" \
  [llength $from_block]]
puts [format "worst difference: %+.1f ps at %s" [lindex $worst 1] [lindex $worst 0]]
puts [format "median pessimism: %.1f ps" $median]
puts [format "ports more than 20 ps worse than sign-off: %d %s" [llength $far] [join $far ", "]]
if {$survey ne ""} {
  puts $survey
}
if {[llength $misses] > 0} {
  puts [format "FAIL views_%s_%s %d ports read better than sign-off by more than %.1f ps: %s" \
    $tag [dict get {max setup min hold} $side] [llength $misses] $limit $misses]
  exit 1
}
puts [format "PASS views_%s_%s %d ports, worst difference %+.1f ps (limit +%.1f)" \
  $tag [dict get {max setup min hold} $side] $checked [lindex $worst 1] $limit]
