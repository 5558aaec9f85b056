# ----------------------------------------------------------------------
# handoff.tcl    abstract and timing views of the final block
# ----------------------------------------------------------------------

# HANDOFF_VIEW is lef, or a corner (slow, fast) for its timing model.
# Each corner is written in a session of its own, since with several
# corners loaded the fast model takes the slow corner's clock-to-output.
set view $::env(HANDOFF_VIEW)
if {$view ne "lef"} {
  set corners [list $view]
}
source flow/setup.tcl

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
read_db $results/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# abstract
# ----------------------------------------------------------------------
# Every layer that the block uses is obstructed whole, except M7 over the
# reserved channel, which the chip's frame-memory bus takes, and M9,
# where the supply pins are the block's only shapes.
if {$view eq "lef"} {
  set channel {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      set channel [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
  }
  if {[llength $channel] != 2} {
    error "no M7 channel blockage in the final database"
  }
  lassign $channel x0 x1

  set raw $handoff/tundra_elenc_bloated.lef
  write_abstract_lef -bloat_occupied_layers $raw
  set in  [open $raw]
  set out [open $handoff/tundra_elenc.lef w]
  set in_obs 0
  set layer  ""
  set split  0
  foreach line [split [read $in] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      if {$layer eq "M9"} {
        continue
      }
    } elseif {$in_obs && $layer eq "M9"} {
      continue
    } elseif {$in_obs && $layer eq "M7" &&
              [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> rx0 ry0 rx1 ry1]} {
      puts $out [format "     RECT  %s %s %.3f %s ;" $rx0 $ry0 $x0 $ry1]
      puts $out [format "     RECT  %.3f %s %s %s ;" $x1 $ry0 $rx1 $ry1]
      incr split
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $raw
  if {$split != 1} {
    error "expected one M7 obstruction in the abstract, found $split"
  }
  puts [format "abstract: M7 open over x %.3f to %.3f um" $x0 $x1]
  exit
}

# ----------------------------------------------------------------------
# timing model
# ----------------------------------------------------------------------
# Port drivers stay out of the model, whose arcs the chip times with its
# own drivers.
set ::clock_tree_built 1
read_sdc $func_sdc
read_spef $results/6_final.spef
set_drive 0 [all_inputs]
set tag [dict get {slow ss fast ff} $view]
write_timing_model -library_name tundra_elenc_$tag -cell_name tundra_elenc $handoff/tundra_elenc_$tag.lib
puts "timing model: $handoff/tundra_elenc_$tag.lib"
