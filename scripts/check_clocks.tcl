# ----------------------------------------------------------------------
# check_clocks.tcl    utilization, skew and insertion delay of all sinks
# ----------------------------------------------------------------------

# Run as: CLOCK_DB=6_final.odb openroad -exit scripts/check_clocks.tcl
# after clock tree synthesis, with FLOW_HOME and FLOW_BUILD set as for the
# layout stages.
proc fail {message} {
  puts "FAIL clocks $message"
  exit 1
}

if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
  fail "missing database [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : {(CLOCK_DB unset)}}]"
}

# ----------------------------------------------------------------------
# targets
# ----------------------------------------------------------------------
# Utilization is the specification's 47% at the start, with the floorplan
# check's tolerance, and the final figure is reported. The specification
# sets no skew for inner registers, so every register and macro clock pin
# is held to the window that sign-off sets for port registers on ASAP7:
# 5% of the period or 30 ps from the mean, whichever is wider. Skew then
# takes at most a tenth of the period from any path. Insertion delay is
# held to one core period, because the port budgets count from the mean
# arrival and the chip must advance the clock by that much.
set utilization            0.47
set utilization_tolerance  0.01
set window_share           0.05
set window_least_ps        30.0
set insertion_limit_ps     941.0

# ----------------------------------------------------------------------
# design
# ----------------------------------------------------------------------
if {[catch {
  source flow/setup.tcl
  read_db $::env(CLOCK_DB)
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
} message]} {
  fail "cannot load $::env(CLOCK_DB): $message"
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A routed database takes the SPEF written beside it, or is extracted.
# Before routing the placement gives the estimate.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $::env(CLOCK_DB)].spef
if {$routed && [file readable $spef]} {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set parasitics spef
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics placement
}

# ----------------------------------------------------------------------
# utilization
# ----------------------------------------------------------------------
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set cell_property  [odb::dbDoubleProperty_find $block synth_cell_area_um2]
set macro_property [odb::dbDoubleProperty_find $block synth_macro_area_um2]
if {$cell_property eq "NULL" || $macro_property eq "NULL"} {
  fail "the database carries no synthesized area from the floorplan"
}
set starting [expr {([$cell_property getValue] + [$macro_property getValue]) / $core_area}]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_SPACER"} {
    set placed_area [expr {$placed_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}
set final [expr {$placed_area / $core_area}]

# ----------------------------------------------------------------------
# clock sinks
# ----------------------------------------------------------------------
# Register clock pins, and every clock pin of a macro, of which the write
# clocks are no register clocks in the Liberty view. Clock gates are no
# sinks. A pin's latency is midway between its early and late arrival.
set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
      if {[get_property $pin is_clock]} {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }
}

set latencies {}
set unclocked {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked $name
    continue
  }
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    lappend unclocked $name
    continue
  }
  dict lappend latencies [get_full_name [lindex $clocks 0]] [list $name [expr {($late + $early) / 2.0}]]
}
# ----------------------------------------------------------------------
# result
# ----------------------------------------------------------------------
set failures {}
if {[llength $unclocked] > 0} {
  lappend failures "[llength $unclocked] sinks have no single clock arrival, first [lindex $unclocked 0]"
}
set figures  [format "utilization=%.1f%% starting=%.1f%%" [expr {100 * $final}] [expr {100 * $starting}]]
if {abs($starting - $utilization) > $utilization_tolerance} {
  lappend failures [format "starting utilization %.1f%% against %.0f%%" [expr {100 * $starting}] [expr {100 * $utilization}]]
}

foreach clock {core_clk pclk} {
  if {![dict exists $latencies $clock]} {
    fail "no sink of $clock"
  }
  set pins   [dict get $latencies $clock]
  set values [lsearch -all -inline -index 1 -subindices $pins *]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set least  [tcl::mathfunc::min {*}$values]
  set most   [tcl::mathfunc::max {*}$values]
  set period [get_property [get_clocks $clock] period]
  set window [expr {max($window_share * $period, $window_least_ps)}]

  set worst_off 0.0
  set worst_pin ""
  set outside   0
  foreach pair $pins {
    lassign $pair name latency
    set off [expr {abs($latency - $mean)}]
    if {$off > $window} {
      incr outside
    }
    if {$off > $worst_off} {
      set worst_off $off
      set worst_pin $name
    }
  }
  append figures [format " %s: sinks=%d insertion=%.1f..%.1fps mean=%.1fps skew=%.1fps worst_off_mean=%.1fps window=%.1fps" \
                    $clock [llength $pins] $least $most $mean [expr {$most - $least}] $worst_off $window]
  if {$outside > 0} {
    lappend failures [format "%s: %d sinks more than %.1f ps from the mean, worst %s at %.1f ps" \
                        $clock $outside $window $worst_pin $worst_off]
  }
  if {$most > $insertion_limit_ps} {
    lappend failures [format "%s: insertion delay %.1f ps over %.0f ps" $clock $most $insertion_limit_ps]
  }
}
append figures " parasitics=$parasitics corner=SS database=[file tail $::env(CLOCK_DB)]"

if {[llength $failures] > 0} {
  fail "$figures: [join $failures {; }]"
}
puts "PASS clocks $figures"
