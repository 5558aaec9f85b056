# ----------------------------------------------------------------------
# eco.tcl    threshold swaps on the extracted routed layout
# ----------------------------------------------------------------------

# Setup misses left after routing are closed by swapping LVT cells on
# the failing paths to their SLVT twins. A twin has the same outline and
# pins, so the routing stays as it is and no net is touched. Repair that
# adds cells is not done here: routing the repaired nets incrementally
# failed on the released block (run 05). Where the settings give a hold
# margin, the swaps start from the layout that eco_hold.tcl repaired.
set corners {slow fast}
source flow/setup.tcl

set eco_input [expr {$eco_hold_margin > 0 ? "5_3_1_hold" : "5_2_route"}]
read_db $results/$eco_input.odb
set ::clock_tree_built 1
read_sdc $func_sdc
foreach corner $corners {
  read_spef -corner $corner $results/$eco_input.spef
}

set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

utl::teeFileBegin $reports/5_3_eco_before.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
utl::teeFileEnd

# ----------------------------------------------------------------------
# swaps
# ----------------------------------------------------------------------
# Data path cells only: no flop, clock gate, clock buffer or macro, and
# none whose hold slack is under 20 ps, so that hold is left alone.
# The candidates of a round are gathered before any swap, since a swap
# makes the round's path objects stale.
set swapped {}
for {set round 0} {$round < 10} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  # The pins are read off every path first: a hold query between two
  # paths can free the paths that are still to be read.
  set pins {}
  foreach path $paths {
    foreach point [get_property $path points] {
      dict set pins [get_property $point pin] 1
    }
  }
  set path_count [llength $paths]
  unset paths

  set candidates {}
  foreach pin [dict keys $pins] {
    set name [get_full_name $pin]
    set cut  [string last / $name]
    if {$cut < 0} {
      continue
    }
    set inst_name [string range $name 0 [expr {$cut - 1}]]
    set inst      [$block findInst $inst_name]
    if {$inst eq "NULL" || [dict exists $swapped $inst_name] || [dict exists $candidates $inst_name]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] ||
        [regexp {^(SDF|DFF|ICG|DLL)} $base] || [string match clk* $inst_name]} {
      continue
    }
    if {[get_property $pin slack_min] < 20} {
      continue
    }
    dict set candidates $inst_name $base
  }
  dict for {inst_name base} $candidates {
    replace_cell $inst_name ${base}_ASAP7_75t_SL
    dict set swapped $inst_name ${base}_ASAP7_75t_L
  }
  puts "ECO round $round: $path_count failing paths, [dict size $candidates] cells swapped to SLVT"
  if {[dict size $candidates] == 0} {
    break
  }
}
puts "ECO: [dict size $swapped] cells swapped to SLVT"

utl::teeFileBegin $reports/5_3_eco_after.rpt
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
utl::teeFileEnd

utl::redirectFileBegin $reports/5_3_eco_paths.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
utl::redirectFileEnd

write_db $results/5_3_eco.odb
