#!/usr/bin/env tclsh
# ----------------------------------------------------------------------
# synth_units.tcl    synthesized cells and area of each unit
# ----------------------------------------------------------------------

# Reads the hierarchical statistics that Yosys writes after synthesis.
# Every unit is kept as its own module there, and each instance gets a
# module of its own, named MODULE$TOP.INSTANCE.
if {[llength $argv] != 1} {
  puts stderr "usage: synth_units.tcl synth_stat.txt"
  exit 2
}
set file [open [lindex $argv 0]]
set text [read $file]
close $file

# areas of each module alone
set own_area {}
foreach {- module area} [regexp -all -inline {Chip area for module '\\([^']+)': ([0-9.]+)} $text] {
  dict set own_area $module $area
}

# First table of the design hierarchy: count with submodules, then the
# name. The top comes first, and its units are indented like it.
set start [string first "=== design hierarchy ===" $text]
if {$start < 0} {
  puts stderr "no design hierarchy in [lindex $argv 0]"
  exit 1
}
set rows {}
foreach line [lrange [split [string range $text $start end] "\n"] 5 end] {
  if {![regexp {^\s+(\d+)\s+\S+( +)(\S+)$} $line -> count indent module]} {
    break
  }
  set depth [expr {[llength $rows] ? ([string length $indent] + 1) / 2 : 0}]
  lappend rows [list $count $depth $module]
}

# A wrapper holds the block as its only instance, and the units are
# then found one level further down. Its own cells count to the top.
set unit_depth 1
while {[llength [lsearch -all -index 1 $rows $unit_depth]] == 1 &&
       [llength [lsearch -all -index 1 $rows [expr {$unit_depth + 1}]]] > 0} {
  incr unit_depth
}

# each unit's area counts its own module and all nested below it
set units {}
set top_cells 0
set top_name ""
set wrapper_area 0.0
foreach row $rows {
  lassign $row count depth module
  if {$depth == 0} {
    set top_cells $count
    set top_name  $module
    continue
  }
  if {$depth < $unit_depth} {
    set wrapper_area [expr {$wrapper_area + [dict get $own_area $module]}]
  } elseif {$depth == $unit_depth} {
    lappend units [list $module $count [dict get $own_area $module]]
  } else {
    lset units end 2 [expr {[lindex $units end 2] + [dict get $own_area $module]}]
  }
}

set unit_cells 0
puts [format "%-24s %-20s %8s %11s" unit module cells "area um2"]
foreach unit $units {
  lassign $unit module count area
  regexp {^([^$]+)\$[^.]+\.(.+)$} $module -> type instance
  puts [format "%-24s %-20s %8d %11.1f" $instance $type $count $area]
  incr unit_cells $count
}
set top_area [expr {[dict get $own_area $top_name] + $wrapper_area}]
puts [format "%-24s %-20s %8d %11.1f" "(top level)" $top_name [expr {$top_cells - $unit_cells}] $top_area]
set total_area 0.0
foreach area [dict values $own_area] {
  set total_area [expr {$total_area + $area}]
}
puts [format "%-24s %-20s %8d %11.1f" total "" $top_cells $total_area]
