# ----------------------------------------------------------------------
# net_class_slew.tcl    worst slew of each class of high-fanout net
# ----------------------------------------------------------------------

# Run as: CLASS_DB=6_final.odb openroad -exit scripts/net_class_slew.tcl
# with FLOW_HOME, FLOW_BUILD and DESIGN set as for the layout stages. The
# SPEF beside the database is read at SS. A report, not a check: it
# fails only when it cannot load the layout or finds a class empty.
proc fail {message} {
  puts "FAIL net-class-slew $message"
  exit 1
}

if {![info exists ::env(CLASS_DB)] || ![file readable $::env(CLASS_DB)]} {
  fail "missing database"
}
set spef [file rootname $::env(CLASS_DB)].spef
if {![file readable $spef]} {
  fail "missing $spef"
}
if {[catch {
  source flow/setup.tcl
  read_db $::env(CLASS_DB)
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  read_spef $spef
} message]} {
  fail "cannot load $::env(CLASS_DB): $message"
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# trees
# ----------------------------------------------------------------------
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# input pins reached from a net through buffers, and through up to
# $gates logic cells, with the nets passed
proc tree {net {gates 0}} {
  set pins {}
  set nets {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending item]
    lassign $item net depth
    if {$net in $nets} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lappend pins $iterm
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set next $depth
      if {![is_buffer $inst]} {
        incr next
      }
      if {$next > $gates} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next]
        }
      }
    }
  }
  return [list $pins $nets]
}

# the signal nets driven by an instance output in the named units
proc source_nets {prefixes least} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set inside 0
    foreach prefix $prefixes {
      if {[string match $prefix* $name]} {
        set inside 1
      }
    }
    if {!$inside || [is_buffer $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL"} {
        continue
      }
      lassign [tree $net] pins nets
      set sinks 0
      foreach pin $pins {
        if {![is_buffer [$pin getInst]]} {
          incr sinks
        }
      }
      if {$sinks >= $least} {
        lappend found $net
      }
    }
  }
  return $found
}

# ----------------------------------------------------------------------
# classes
# ----------------------------------------------------------------------
set classes {}
dict set classes "scan enable" [list [[$block findBTerm scan_en] getNet]]

# two gates take the synchronizers' outputs to the reset nets
set resets {}
foreach inst [$block getInsts] {
  if {[string match *_reset_sync.sync_out* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend resets [$iterm getNet]
      }
    }
  }
}
dict set classes resets $resets

set enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm ENA] getNet]
    if {$net ne "NULL" && $net ni $enables} {
      lappend enables $net
    }
  }
}
dict set classes "clock-gate enables" $enables

dict set classes "array selects" \
  [source_nets {u_core/u_transpose_fwd/ u_core/u_transpose_inv/ u_core/u_zigzag/} 32]

set addresses {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [regexp {addr} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend addresses [$iterm getNet]
    }
  }
}
dict set classes "SRAM read and write addresses" $addresses

# ----------------------------------------------------------------------
# report
# ----------------------------------------------------------------------
puts [format "%-32s %6s %7s %9s  %s" class nets pins "slew ns" "worst pin"]
dict for {class roots} $classes {
  if {[llength $roots] == 0} {
    fail "no net of class $class"
  }
  set worst     -1.0
  set worst_pin ""
  set all_pins  0
  set all_nets  0
  set gates [expr {$class eq "resets" ? 2 : 0}]
  foreach root $roots {
    lassign [tree $root $gates] pins nets
    incr all_nets [llength $nets]
    foreach iterm $pins {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        fail "no slew at [get_full_name $pin]"
      }
      incr all_pins
      if {$slew > $worst} {
        set worst     $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  puts [format "%-32s %6d %7d %9.3f  %s" $class $all_nets $all_pins [expr {$worst / 1000.0}] $worst_pin]
}
