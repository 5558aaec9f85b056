# ----------------------------------------------------------------------
# compare_sdc.tcl    final layout timed under a mode's constraints
# ----------------------------------------------------------------------

# Run as, for SDC_MODE func or shift:
#   SDC_FILE=constraints.sdc SDC_OUT=folder SDC_RESULTS=dir openroad -exit scripts/compare_sdc.tcl
#   SDC_FILE=plain.sdc SDC_OUT=folder SDC_RESULTS=dir SDC_REFERENCE=folder sta -exit scripts/compare_sdc.tcl
# OpenROAD reads the final database and OpenSTA the final netlist, both
# with the SPEF at SS and FF together. The session writes every path end
# with its check and slack, setup and hold at each corner, to
# SDC_OUT/ends.txt, and the constraints as the timer holds them to
# SDC_OUT/held.sdc. With SDC_REFERENCE it holds both to that folder's.
set mode    $::env(SDC_MODE)
set sdc     $::env(SDC_FILE)
set folder  $::env(SDC_OUT)
file mkdir $folder

set corners {slow fast}
source flow/setup.tcl
set results $::env(SDC_RESULTS)

# On four threads the search kept either of two paths 0.005 ps apart at
# one shift endpoint, from one session to the next, so the timer runs
# on one thread, which gave sign-off's figure there.
sta::set_thread_count 1

if {[info commands ord::get_db] ne ""} {
  set tool openroad
  read_db $results/6_final.odb
} else {
  set tool sta
  read_verilog $results/6_final.v
  link_design $design
}

# As in sign-off: a source SDC picks its reference registers on the
# extracted layout, and the SPEF is read again for the SDC's loads.
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
set ::clock_tree_built 1
read_sdc $sdc
foreach corner $corners {
  read_spef -corner $corner $results/6_final.spef
}
write_sdc -no_timestamp -digits 6 $folder/held.sdc

# ----------------------------------------------------------------------
# path ends
# ----------------------------------------------------------------------
# One line for each path end of each corner and side: the check, the
# endpoint, the startpoint and the slack in ps to 0.001 ps.
set lines {}
set counts {}
foreach corner $corners {
  foreach side {max min} {
    set ends [find_timing_paths -corner $corner -path_delay $side -group_path_count 100000000]
    foreach end $ends {
      lappend lines [format "%s %s %s %s %s %.3f" $corner $side [string map {" " _} [$end check_role]] \
        [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] \
        [sta::time_sta_ui [$end slack]]]
    }
    dict set counts "$corner $side" [llength $ends]
  }
}
set lines [lsort $lines]
set out [open $folder/ends.txt w]
puts $out [join $lines "\n"]
close $out

# constraints by command, as the timer holds them
set held_file [open $folder/held.sdc]
set held_text [read $held_file]
close $held_file
set commands {}
foreach line [split $held_text "\n"] {
  if {[regexp {^([a-z_]+)\s} $line -> command] && $command ne "current_design"} {
    dict incr commands $command
  }
}
set summary [lmap {command count} $commands { string cat "$command $count" }]
puts "$tool, $mode mode, [file tail $sdc]: [join [dict values $counts] { }] path ends\
      (setup and hold at SS, then at FF)"
puts "held: [join [lsort $summary] {, }]"

# ----------------------------------------------------------------------
# comparison
# ----------------------------------------------------------------------
# The same path ends and the same constraints held. Without a tolerance
# every end must have the same check, startpoint and slack to 0.001 ps.
# OpenSTA reading the netlist orders the graph apart from OpenROAD, and
# where two paths to an endpoint lie a few fs apart it may keep the
# other one, so SDC_TOLERANCE (ps) lets it match each endpoint's checks
# with slacks that differ by that much at most, startpoints aside.
if {![info exists ::env(SDC_REFERENCE)]} {
  exit
}
set reference $::env(SDC_REFERENCE)
set tolerance [expr {[info exists ::env(SDC_TOLERANCE)] ? $::env(SDC_TOLERANCE) : 0.0}]
set ref_file  [open $reference/ends.txt]
set ref_lines [split [string trimright [read $ref_file] "\n"] "\n"]
close $ref_file
set ref_file  [open $reference/held.sdc]
set ref_held  [read $ref_file]
close $ref_file

# each end as its line, and as the sorted slacks of its endpoint's checks
proc tally {lines} {
  set found {}
  foreach line $lines {
    dict incr found $line
  }
  return $found
}
proc by_endpoint {lines} {
  set found {}
  foreach line $lines {
    lassign $line corner side role endpoint start slack
    dict lappend found [list $corner $side $role $endpoint] $slack
  }
  return [dict map {key slacks} $found { lsort -real $slacks }]
}

set ours   [tally $lines]
set theirs [tally $ref_lines]
set moved  {}
dict for {line count} $theirs {
  if {![dict exists $ours $line] || [dict get $ours $line] < $count} {
    lappend moved "source: $line"
  }
}
dict for {line count} $ours {
  if {![dict exists $theirs $line] || [dict get $theirs $line] < $count} {
    lappend moved "plain:  $line"
  }
}

set our_ends   [by_endpoint $lines]
set their_ends [by_endpoint $ref_lines]
set misses     {}
set largest    0.0
foreach key [lsort -unique [concat [dict keys $our_ends] [dict keys $their_ends]]] {
  if {![dict exists $our_ends $key] || ![dict exists $their_ends $key] ||
      [llength [dict get $our_ends $key]] != [llength [dict get $their_ends $key]]} {
    lappend misses "checks differ: $key"
    continue
  }
  foreach mine [dict get $our_ends $key] other [dict get $their_ends $key] {
    set largest [expr {max($largest, abs($mine - $other))}]
    if {abs($mine - $other) > $tolerance + 1e-9} {
      lappend misses [format "slack: %s %.3f against %.3f" $key $mine $other]
    }
  }
}
if {$tolerance == 0.0} {
  set misses [concat [lsearch -all -inline $moved "plain:*"] [lsearch -all -inline $misses "checks*"]]
}
foreach line [lrange $moved 0 9] {
  puts "  $line"
}
foreach line [lrange $misses 0 9] {
  if {$line ni $moved} {
    puts "  $line"
  }
}

set held_same [expr {$held_text eq $ref_held}]
if {!$held_same} {
  set ref_held_lines [split $ref_held "\n"]
  set held_lines     [split $held_text "\n"]
  set shown 0
  for {set index 0} {$index < max([llength $ref_held_lines], [llength $held_lines]) && $shown < 5} {incr index} {
    if {[lindex $ref_held_lines $index] ne [lindex $held_lines $index]} {
      puts "  held, line [expr {$index + 1}]: [lindex $ref_held_lines $index]"
      puts "              [lindex $held_lines $index]"
      incr shown
    }
  }
}

set limit [expr {$tolerance == 0.0 ? "exact to 0.001 ps" : [format "slack within %.3f ps" $tolerance]}]
set text  [format "%s, %s mode, %s against the source: %d path ends at SS and FF, %d differ in startpoint or slack\
                   (largest %.3f ps), %d over the limit (%s), held constraints %s" \
  $tool $mode [file tail $sdc] [llength $lines] [llength [lsearch -all $moved "plain:*"]] \
  $largest [llength $misses] $limit [expr {$held_same ? "the same" : "differ"}]]
if {[llength $misses] > 0 || !$held_same || [llength $lines] == 0 || [llength $lines] != [llength $ref_lines]} {
  puts "FAIL sdc_${mode} $text"
  exit 1
}
puts "PASS sdc_${mode} $text"
