# ----------------------------------------------------------------------
# check_vt_share.tcl    SLVT share of the standard cells
# ----------------------------------------------------------------------

# Run as: VT_DESIGN=6_final.odb VT_LIMIT_PCT=32 openroad -exit scripts/check_vt_share.tcl
# VT_DESIGN may also be a Verilog netlist. Taps, fillers and decaps have
# no logic and are left out, as are macros.
proc fail {message} {
  puts "FAIL vt_share $message"
  exit 1
}

foreach name {VT_DESIGN VT_LIMIT_PCT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set design $::env(VT_DESIGN)
set limit  $::env(VT_LIMIT_PCT)
if {![file readable $design]} {
  fail "missing $design"
}

set physical {^(TAPCELL|FILLER|DECAP)}
set counts   [dict create L 0 SL 0 R 0 SRAM 0]

# ----------------------------------------------------------------------
# count
# ----------------------------------------------------------------------
if {[file extension $design] eq ".odb"} {
  if {[catch {read_db $design} message]} {
    fail "cannot read $design: $message"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp $physical [$master getName]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> vt]} {
      fail "cell [$master getName] of [$inst getName] has no threshold flavour"
    }
    dict incr counts $vt
  }
} else {
  set channel [open $design]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_(L|SL|R|SRAM))\s} $line -> master vt] && ![regexp $physical $master]} {
      dict incr counts $vt
    }
  }
  close $channel
}

# ----------------------------------------------------------------------
# share
# ----------------------------------------------------------------------
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  fail "no standard cell found in $design"
}
set share [expr {100.0 * [dict get $counts SL] / $cells}]
set text  [format "slvt=%.1f%% limit=%s%% cells=%d lvt=%d slvt=%d rvt=%d design=%s" \
             $share $limit $cells [dict get $counts L] [dict get $counts SL] \
             [expr {[dict get $counts R] + [dict get $counts SRAM]}] [file tail $design]]
if {$share > $limit} {
  fail $text
}
puts "PASS vt_share $text"
