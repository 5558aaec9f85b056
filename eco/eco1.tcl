# ----------------------------------------------------------------------
# eco1.tcl    APB reset ECO on the routed layout
# ----------------------------------------------------------------------

# The patch eco1_apb_reset.patch changes three things in the APB front
# end. Each is made here from the frozen logic and the APB reset, rst_n:
#
#   ready_held register    D becomes D & rst_n, so it resets to 0
#   read data registers    D becomes D & rst_n, so they clear in reset
#   apb_prdata ports       the register output & rst_n, ahead of the
#                          port buffer
#   apb_pslverr port       the frozen output | !rst_n, ahead of the port
#                          buffer
#
# The frozen output of apb_pslverr is error_held & rst_n, so with !rst_n
# added it is error_held | !rst_n as in the patch. The new cells take
# rst_n from buffers of their own, so no frozen cell is resized or moved.
# They are legalized around the locked rest, and the nets whose pins
# changed are routed again. The closing stages of the flow then
# take the layout from here as the routed database.
set corners {slow fast}
source flow/setup.tcl

read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $func_sdc

set db      [ord::get_db]
set block   [ord::get_db_block]
set reports $build/reports
file mkdir $reports

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------
# queries
# ----------------------------------------------------------------------
proc find_one {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# the net that a chain of buffers repeats
proc source_net {net} {
  set inst [[driver_of $net] getInst]
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net  [[$inst findITerm A] getNet]
    set inst [[driver_of $net] getInst]
  }
  return $net
}

# the centre of a pin's instance, in database units
proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set touched_nets {}
set new_insts    {}
set count        0

proc new_cell {master_name near} {
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create [ord::get_db_block] $master eco1_cell_$::count]
  incr ::count
  $inst setLocation {*}$near
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

proc new_net {} {
  set net [odb::dbNet_create [ord::get_db_block] eco1_net_$::count]
  incr ::count
  lappend ::touched_nets $net
  return $net
}

# ----------------------------------------------------------------------
# APB reset
# ----------------------------------------------------------------------
# apb_pready is ready_held | !rst_n, made as NAND2(!ready_held, rst_n).
# Its input that does not come from the ready_held register is rst_n.
set ready_held [find_one {(^|/)u_apb_if/ready_held\$}]
set pready_gate [[driver_of [source_net [[$block findBTerm apb_pready] getNet]]] getInst]
set reset_net {}
foreach iterm [$pready_gate getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set net [source_net [$iterm getNet]]
  if {[[driver_of $net] getInst] ne $ready_held} {
    lappend reset_net $net
  }
}
if {[llength $reset_net] != 1} {
  error "apb_pready gate [$pready_gate getName]: expected one input besides ready_held"
}
set reset_net [lindex $reset_net 0]
lappend touched_nets $reset_net
puts "ECO 1: rst_n is [$reset_net getName], driven by [[driver_of $reset_net] getInst] [[[driver_of $reset_net] getInst] getName]"

# every rst_n input of a new cell, for the buffers below
set reset_loads {}

# a register's D input through AND2 with rst_n
proc clear_in_reset {register} {
  set d_pin   [$register findITerm D]
  set old_net [$d_pin getNet]
  set gate    [new_cell AND2x2_ASAP7_75t_L [location $d_pin]]
  set net     [new_net]
  lappend ::touched_nets $old_net
  $d_pin disconnect
  [$gate findITerm A] connect $old_net
  [$gate findITerm Y] connect $net
  $d_pin connect $net
  lappend ::reset_loads [$gate findITerm B]
}

# An output port is driven by the port buffer of the frozen layout, and
# the new gate goes ahead of it.
proc gate_port {port master_name} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffer   [[driver_of $port_net] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    error "port $port: expected a port buffer, found [[$buffer getMaster] getName]"
  }
  set buffer_in [$buffer findITerm A]
  set old_net   [$buffer_in getNet]
  set gate      [new_cell $master_name [location $buffer_in]]
  set net       [new_net]
  lappend ::touched_nets $old_net
  $buffer_in disconnect
  [$gate findITerm A] connect $old_net
  [$gate findITerm Y] connect $net
  $buffer_in connect $net
  return $gate
}

clear_in_reset $ready_held

set read_registers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)u_apb_if/apb_prdata\\?\[([0-9]+)\\?\]\$} [$inst getName] -> prefix bit]} {
    dict set read_registers $bit $inst
  }
}
if {[dict size $read_registers] != 32} {
  error "expected 32 read data registers, found [dict size $read_registers]"
}
for {set bit 0} {$bit < 32} {incr bit} {
  clear_in_reset [dict get $read_registers $bit]
  set gate [gate_port "apb_prdata\[$bit\]" AND2x2_ASAP7_75t_L]
  lappend reset_loads [$gate findITerm B]
}

set gate     [gate_port apb_pslverr OR2x2_ASAP7_75t_L]
set inverter [new_cell INVx2_ASAP7_75t_L [location [$gate findITerm B]]]
set net      [new_net]
[$inverter findITerm Y] connect $net
[$gate findITerm B] connect $net
lappend reset_loads [$inverter findITerm A]

# ----------------------------------------------------------------------
# rst_n buffers
# ----------------------------------------------------------------------
# The loads are split in halves across their longer extent until a
# group holds at most reset_group, and each group gets a buffer at its
# centre.
set reset_group 12

proc split_loads {loads} {
  if {[llength $loads] <= $::reset_group} {
    return [list $loads]
  }
  set points {}
  foreach load $loads {
    lappend points [list $load {*}[location $load]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index  [expr {$width >= $height ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $index $points] {lindex $point 0}]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_loads [lrange $sorted $half end]]]
}

foreach group [split_loads $reset_loads] {
  set x 0
  set y 0
  foreach load $group {
    lassign [location $load] load_x load_y
    incr x $load_x
    incr y $load_y
  }
  set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
  set buffer [new_cell BUFx2_ASAP7_75t_L $centre]
  set net    [new_net]
  [$buffer findITerm A] connect $reset_net
  [$buffer findITerm Y] connect $net
  foreach load $group {
    $load connect $net
  }
}
puts "ECO 1: [llength $new_insts] cells added, [llength [split_loads $reset_loads]] rst_n buffers for [llength $reset_loads] loads"

# ----------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------
# new cells are legalized around the locked rest
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

utl::redirectFileBegin $reports/eco1_cells.rpt
foreach inst $new_insts {
  set box [$inst getBBox]
  puts [format "%-14s %-20s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
          [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
utl::redirectFileEnd

# ----------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------
global_route -end_incremental -congestion_report_file $reports/eco1_congestion.rpt

# The derivative's router stopped with DRT-1231 on a pin of an untouched
# net when only the changed nets were routed again, as in its hold
# session (run 17), so there every net is routed again on the new guides.
if {$design eq "tundra_elenc_x4"} {
  set touched_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched_nets $net
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO 1: [llength $touched_nets] nets routed again"

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1
check_antennas -report_file $reports/eco1_antenna.rpt

write_db $results/5_2_route.odb
