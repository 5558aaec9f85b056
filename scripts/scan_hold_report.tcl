# ----------------------------------------------------------------------
# scan_hold_report.tcl    hold cells and scan neighbour skew
# ----------------------------------------------------------------------
# Run as: REPORT_DB=X.odb [REPORT_SPEF=X.spef REPORT_CHAINS=chains.txt]
#         openroad -exit scripts/scan_hold_report.tcl
# with FLOW_HOME and FLOW_BUILD set as for the layout stages. Counts the
# hold cells of repair (instances named hold<n>), their area and those
# that lead to a scan input; with parasitics and a chain file it also
# gives the clock skew between neighbours at FF, split by whether both
# flops hang on one leaf net. A report, not a check: it judges nothing.

set corners fast
source flow/setup.tcl
read_db $::env(REPORT_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# hold cells
# ----------------------------------------------------------------------
proc leads_to_scan_input {inst} {
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp {hold\d+$} [$load getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$load getMaster] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set hold_cells 0
set hold_area  0.0
set on_scan    0
set masters    {}
set cells      0
set cell_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {hold\d+$} [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict incr masters [$master getName]
    incr on_scan [leads_to_scan_input $inst]
  }
}
puts [format "hold cells: %d, %.1f um2, %d leading to a scan input" $hold_cells $hold_area $on_scan]
puts "hold cell masters: $masters"
puts [format "standard cells without taps and fill: %d, %.1f um2" $cells $cell_area]

if {![info exists ::env(REPORT_SPEF)]} {
  exit
}

# ----------------------------------------------------------------------
# neighbour skew
# ----------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $::env(REPORT_SPEF)
set arrival {}
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    dict set arrival [get_full_name $pin] [lindex $corners 1]
  }
}

set same  {}
set other {}
set previous ""
set chains [open $::env(REPORT_CHAINS)]
while {[gets $chains line] >= 0} {
  if {[string match "#*" $line] || [string match "chain *" $line]} {
    set previous ""
    continue
  }
  lassign $line chain position kind inst clock parity
  set pin "$inst/CLK"
  if {$kind ne "flop" || ![dict exists $arrival $pin]} {
    set previous ""
    continue
  }
  set leaf [get_full_name [get_nets -of_objects [get_pins $pin]]]
  if {$previous ne ""} {
    lassign $previous previous_pin previous_leaf
    set skew [expr {([dict get $arrival $pin] - [dict get $arrival $previous_pin]) * 1e12}]
    if {$leaf eq $previous_leaf} {
      lappend same $skew
    } else {
      lappend other $skew
    }
  }
  set previous [list $pin $leaf]
}
close $chains

proc skew_line {name values} {
  set values [lsort -real $values]
  set count  [llength $values]
  if {$count == 0} {
    return "$name: no hops"
  }
  set sizes [lsort -real [lmap value $values {expr {abs($value)}}]]
  return [format "%s: %d hops, capture minus launch %.1f to %.1f ps, 95%% within %.1f ps" $name $count \
    [lindex $values 0] [lindex $values end] [lindex $sizes [expr {int($count * 0.95)}]]]
}
puts [skew_line "neighbours on one leaf" $same]
puts [skew_line "neighbours on two leaves" $other]
