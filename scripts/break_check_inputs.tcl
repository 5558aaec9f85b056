# ----------------------------------------------------------------------
# break_check_inputs.tcl    broken netlists and chain files for selftests
# ----------------------------------------------------------------------

# Run as: tclsh scripts/break_check_inputs.tcl KIND INPUT OUTPUT [ARGUMENT]
#   unknown_flop     INPUT netlist, ARGUMENT part of a flop name: its D becomes 1'bx
#   slvt             INPUT netlist: every third LVT cell becomes SLVT
#   swap_chain       INPUT chain file, ARGUMENT chain: flops 10 and 11 trade places
#   tie_test_enable  INPUT netlist, ARGUMENT part of a clock gate name: its SE becomes 1'b0
if {[llength $argv] < 3} {
  puts "FAIL break: usage: break_check_inputs.tcl KIND INPUT OUTPUT \[ARGUMENT\]"
  exit 1
}
lassign $argv kind input output argument

set channel [open $input]
set lines [split [read $channel] "\n"]
close $channel
set changed 0
set result {}

# The flop or clock gate is found by part of its name, which must match
# exactly one instance, whatever instance of the block holds it.
proc instances_named {lines cells part} {
  set found {}
  foreach line $lines {
    if {[regexp "^\\s*(${cells})\\w+_ASAP7_75t_\\w+\\s+(\\S+)" $line -> cell name] && [string first $part $line] >= 0} {
      lappend found $name
    }
  }
  if {[llength $found] != 1} {
    puts "FAIL break: $part matches [llength $found] instances of $cells, not one"
    exit 1
  }
  puts "break: $part is [lindex $found 0]"
}

switch -- $kind {
  unknown_flop {
    instances_named $lines DFF|SDF $argument
    set inside 0
    foreach line $lines {
      if {!$changed && [regexp {^\s*(DFF|SDF)\w+_ASAP7_75t_\w+\s} $line] && [string first $argument $line] >= 0} {
        set inside 1
      }
      if {$inside && [regsub {\.D\([^)]*\)} $line ".D(1'bx)" line]} {
        set inside  0
        set changed 1
      }
      lappend result $line
    }
  }
  tie_test_enable {
    instances_named $lines ICG $argument
    set inside 0
    foreach line $lines {
      if {!$changed && [regexp {^\s*ICG\w+_ASAP7_75t_\w+\s} $line] && [string first $argument $line] >= 0} {
        set inside 1
      }
      if {$inside && [regsub {\.SE\([^)]*\)} $line ".SE(1'b0)" line]} {
        set inside  0
        set changed 1
      }
      lappend result $line
    }
  }
  slvt {
    set count 0
    foreach line $lines {
      if {[regexp {^(\s*\w+_ASAP7_75t_)L(\s.*)$} $line -> head tail] && ![regexp {TAPCELL|FILLER|DECAP} $head]} {
        if {[incr count] % 3 == 0} {
          set line "${head}SL$tail"
          incr changed
        }
      }
      lappend result $line
    }
  }
  swap_chain {
    set first  ""
    set second ""
    foreach line $lines {
      if {[regexp "^$argument 10 flop " $line]} {
        set first [lindex [split $line " "] 3]
      }
      if {[regexp "^$argument 11 flop " $line]} {
        set second [lindex [split $line " "] 3]
      }
    }
    foreach line $lines {
      if {$first ne "" && $second ne ""} {
        if {[regexp "^$argument 10 flop " $line]} {
          set line [join [lreplace [split $line " "] 3 3 $second] " "]
          incr changed
        } elseif {[regexp "^$argument 11 flop " $line]} {
          set line [join [lreplace [split $line " "] 3 3 $first] " "]
          incr changed
        }
      }
      lappend result $line
    }
  }
  default {
    puts "FAIL break: unknown kind $kind"
    exit 1
  }
}

if {$changed == 0} {
  puts "FAIL break: $kind changed nothing in $input"
  exit 1
}
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel [join $result "\n"]
close $channel
puts "break: $kind changed $changed lines of $input into $output"
