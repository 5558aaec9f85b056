# ----------------------------------------------------------------------
# trial_top.tcl    two stacked blocks routed from the abstract
# ----------------------------------------------------------------------

# Run as: TRIAL_LEF=abstract.lef TRIAL_DIR=folder openroad -exit -no_init -threads 4 flow/trial_top.tcl
set design   [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "tundra_elenc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set lef      $::env(TRIAL_LEF)
set folder   $::env(TRIAL_DIR)
file mkdir $folder

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef
set db     [ord::get_db]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  error "no $design in $lef"
}
set dbu     [[$db getTech] getDbUnitsPerMicron]
set block_w [expr {[$master getWidth] / double($dbu)}]
set block_h [expr {[$master getHeight] / double($dbu)}]

proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# ----------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------
# Block origins lie on 0.96 um in x and 2.16 um in y, so that the pins
# and the channel tracks stay on the chip's tracks. The west margin holds
# the upper copy's 34 south wires and their pins, 3.3 um at every other
# M5 track. The east margin holds the lower copy's 110 north wires and
# their pins, 10.6 um at every other M5 track. At most 144 wires run
# sideways through the gap, which M4 and M6 carry in 3.9 um. The copies
# stand a whole number of rows apart with at least 7 um between them,
# 64 rows for tundra_elenc.
set x_grid        0.96
set y_grid        2.16
set min_gap       7.0
set west_margin   [expr {6 * $x_grid}]
set east_margin   [expr {13 * $x_grid}]
set south_margin  [expr {2 * $y_grid}]
set north_margin  [expr {2 * $y_grid}]
set block_step    [expr {ceil(($block_h + $min_gap) / $y_grid) * $y_grid}]
set gap           [expr {$block_step - $block_h}]

set die_w [expr {$west_margin + $block_w + $east_margin}]
set die_h [expr {$south_margin + $block_step + $block_h + $north_margin}]

set chip  [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip trial_top]
$block setDieArea [odb::new_Rect 0 0 [dbu $die_w] [dbu $die_h]]

foreach index {0 1} {
  set inst [odb::dbInst_create $block $master u_channel$index]
  $inst setOrient R0
  $inst setOrigin [dbu $west_margin] [dbu [expr {$south_margin + $index * $block_step}]]
  $inst setPlacementStatus FIRM
}
puts [format "trial top: die %.3f x %.3f um, blocks at x %.3f, y %.3f and %.3f, gap %.3f um" \
        $die_w $die_h $west_margin $south_margin [expr {$south_margin + $block_step}] $gap]

# ----------------------------------------------------------------------
# block nets
# ----------------------------------------------------------------------
# One top pin for each signal pin of each copy, on the side of the block
# pin. Brackets become underscores in the top's names.
set straight {}
set lower_north {}
set upper_south {}
foreach inst [$block getInsts] {
  set index [string index [$inst getName] end]
  lassign [$inst getOrigin] origin_x origin_y
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [string map {[ _ ] {}} ch${index}_[$mterm getName]]
    set net  [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    [$inst findITerm [$mterm getName]] connect $net
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType [$mterm getIoType]

    set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set x [expr {($origin_x + ([$pin xMin] + [$pin xMax]) / 2.0) / $dbu}]
    set y [expr {($origin_y + ([$pin yMin] + [$pin yMax]) / 2.0) / $dbu}]
    if {[$pin xMin] == 0} {
      lappend straight [list $name M4 0 $y]
    } elseif {[$pin xMax] == [$master getWidth]} {
      lappend straight [list $name M4 $die_w $y]
    } elseif {[$pin yMax] == [$master getHeight] && $index == 1} {
      lappend straight [list $name M5 $x $die_h]
    } elseif {[$pin yMin] == 0 && $index == 0} {
      lappend straight [list $name M5 $x 0]
    } elseif {[$pin yMax] == [$master getHeight]} {
      lappend lower_north $name
    } elseif {[$pin yMin] == 0} {
      lappend upper_south $name
    } else {
      error "pin [$mterm getName] is on no edge of the block"
    }
  }
}

# ----------------------------------------------------------------------
# frame-memory bus
# ----------------------------------------------------------------------
# 256 nets from the north edge to the south edge on every fourth M7 track
# of the reserved channel, the middle third of the block's width with
# both edges halfway between tracks, as the floorplan reserves it. The
# first and last tracks of the channel lie 16 nm from the obstruction
# beside it and are left out.
set m7_pitch      0.064
set m7_offset     0.016
set channel_x0    [expr {$m7_offset + round(($block_w / 3 - $m7_offset) / $m7_pitch) * $m7_pitch - $m7_pitch / 2}]
set channel_x1    [expr {$m7_offset + round((2 * $block_w / 3 - $m7_offset) / $m7_pitch) * $m7_pitch - $m7_pitch / 2}]
puts [format "trial top: channel x %.3f to %.3f um in the block" $channel_x0 $channel_x1]
set first_track   [expr {$channel_x0 + $m7_pitch / 2 + $m7_pitch}]
set bus_width     256
set bus_step      4
set bus_pins      {}
set bus_tracks    {}
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set x   [expr {$west_margin + $first_track + $bit * $bus_step * $m7_pitch}]
  set net [odb::dbNet_create $block frame_bus_$bit]
  dict set bus_tracks frame_bus_$bit [dbu $x]
  $net setSigType SIGNAL
  foreach side {north south} y [list $die_h 0] {
    set bterm [odb::dbBTerm_create $net frame_bus_${side}_$bit]
    $bterm setIoType INOUT
    lappend bus_pins [list frame_bus_${side}_$bit M7 $x $y]
  }
}
if {$x >= $west_margin + $channel_x1 - $m7_pitch} {
  error "the bus does not fit in the channel"
}

ord::design_created
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# top pins
# ----------------------------------------------------------------------
# Pins on a straight line from their block pin, or above the bus track,
# lie inside the die with one edge on it. The rest go to the margins.
set pin_length 0.084
set pin_width  [dict create M4 0.024 M5 0.024 M7 0.032]
foreach pin [concat $straight $bus_pins] {
  lassign $pin name layer x y
  set width [dict get $pin_width $layer]
  if {$x == 0 || $x == $die_w} {
    set size [list $pin_length $width]
    set x [expr {$x == 0 ? $pin_length / 2 : $die_w - $pin_length / 2}]
  } else {
    set size [list $width $pin_length]
    set y [expr {$y == 0 ? $pin_length / 2 : $die_h - $pin_length / 2}]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

set_io_pin_constraint -pin_names $lower_north \
  -region top:[expr {$west_margin + $block_w}]-$die_w
set_io_pin_constraint -pin_names $upper_south \
  -region bottom:0-$west_margin
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.096
puts "trial top: [llength $straight] straight pins, [llength $lower_north] north and\
      [llength $upper_south] south pins in the margins, [llength $bus_pins] bus pins"

# ----------------------------------------------------------------------
# routing
# ----------------------------------------------------------------------
set_thread_count 4
set_routing_layers -signal M2-M7
global_route -congestion_report_file $folder/congestion.rpt -verbose

# The global router gives no M7 over a block whose M6 is obstructed, and
# takes the bus round the blocks on M5. Each bus net gets one straight M7
# guide in the gcell column of its track instead.
write_guides $folder/global.guide
set columns [[$block getGCellGrid] getGridX]
lappend columns [dbu $die_w]
set in  [open $folder/global.guide]
set out [open $folder/route.guide w]
set skip     0
set replaced 0
foreach line [split [string trimright [read $in] "\n"] "\n"] {
  if {$skip} {
    set skip [expr {$line ne ")"}]
    continue
  }
  puts $out $line
  if {[dict exists $bus_tracks $line]} {
    set x [dict get $bus_tracks $line]
    set column 0
    while {[lindex $columns $column+1] <= $x} {
      incr column
    }
    puts $out "("
    puts $out "[lindex $columns $column] 0 [lindex $columns $column+1] [dbu $die_h] M7"
    puts $out ")"
    set skip 1
    incr replaced
  }
}
close $in
close $out
if {$replaced != $bus_width} {
  error "found $replaced of $bus_width bus nets in the global routes"
}
read_guides $folder/route.guide

# TRIAL_PASSES stops the router after that many passes, which the
# checks' selftest uses
set passes {}
if {[info exists ::env(TRIAL_PASSES)]} {
  set passes [list -droute_end_iter [expr {$::env(TRIAL_PASSES) - 1}]]
}
detailed_route -output_drc $folder/drc.rpt {*}$passes -verbose 1
write_db $folder/trial_top.odb
