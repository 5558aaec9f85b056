# ----------------------------------------------------------------------
# gen_x4_bench.tcl    testbench of tundra_elenc_x4 from the released one
# ----------------------------------------------------------------------

# Run as: tclsh scripts/gen_x4_bench.tcl BENCH SPEC INTERFACE OUTPUT
# BENCH is the released testbench, SPEC the block specification and
# INTERFACE the interface specification.
if {[llength $argv] != 4} {
  puts "FAIL gen_x4_bench: usage: gen_x4_bench.tcl BENCH SPEC INTERFACE OUTPUT"
  exit 1
}
lassign $argv bench_path spec_path interface_path output_path

proc fail {message} {
  puts "FAIL gen_x4_bench: $message"
  exit 1
}

proc read_file {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# ======================================================================
# figures at LANES = 2 and LANES = 4
# ======================================================================

# The lines of one numbered section, from its title to the next title.
proc spec_section {number title {lines_name spec_lines} {path_name spec_path}} {
  upvar #0 $lines_name spec_lines $path_name spec_path
  set start -1
  set end [llength $spec_lines]
  for {set index 0} {$index < [llength $spec_lines] - 1} {incr index} {
    set line      [lindex $spec_lines $index]
    set underline [lindex $spec_lines [expr {$index + 1}]]
    if {![regexp {^[-=~^]{3,}\s*$} $underline] || ![regexp {^\d+(\.\d+)*\s+\S} $line]} {
      continue
    }
    if {$start >= 0} {
      set end $index
      break
    }
    if {[string trim $line] eq "$number $title"} {
      set start [expr {$index + 2}]
    }
  }
  if {$start < 0} {
    fail "$spec_path has no section '$number $title'"
  }
  return [lrange $spec_lines $start [expr {$end - 1}]]
}

set spec_lines [split [read_file $spec_path] "\n"]

# latency, the total row of the stage table
set headers    0
set total_rows {}
foreach line [spec_section 4.4 Latency] {
  if {[regexp {^\S+\s{2,}LANES = 2\s{2,}LANES = 4\s*$} $line]} {
    incr headers
  }
  if {[regexp {^total\s} $line]} {
    lappend total_rows [regexp -all -inline {\S+} $line]
  }
}
if {$headers != 1 || [llength $total_rows] != 1} {
  fail "section 4.4 of $spec_path has $headers tables by LANES = 2 and LANES = 4 and [llength $total_rows] total rows, expected one of each"
}
lassign [lindex $total_rows 0] label latency(2) latency(4)

# tile period
set throughput [join [spec_section 4.5 Throughput] " "]
set pattern {(\d+) at ``LANES = 2`` and (\d+) at ``LANES = 4``}
if {[regexp -all $pattern $throughput] != 1} {
  fail "section 4.5 of $spec_path does not give the tile period once at each LANES"
}
regexp $pattern $throughput whole tile(2) tile(4)

foreach figure {latency tile} {
  foreach lanes {2 4} {
    if {![string is digit -strict [set ${figure}($lanes)]]} {
      fail "$spec_path gives '[set ${figure}($lanes)]' as the $figure figure at LANES = $lanes"
    }
  }
}

# base beats in flight without stalls
set latency_text [join [spec_section 4.4 Latency] " "]
set pattern {at or below (\d+) at ``LANES = 2`` and (\d+) at ``LANES = 4``}
if {[regexp -all $pattern $latency_text] != 1} {
  fail "section 4.4 of $spec_path does not give the base beats in flight once at each LANES"
}
regexp $pattern $latency_text whole base_unstalled(2) base_unstalled(4)

# identifier of each block
set interface_lines [split [read_file $interface_path] "\n"]
set register_text   [join [spec_section 3.2 {Register map} interface_lines interface_path] " "]
set pattern {``ID`` reads 0x([0-9A-F]{8}) at ``LANES = 2`` and 0x([0-9A-F]{8}) at ``LANES = 4``}
if {[regexp -all $pattern $register_text] != 1} {
  fail "section 3.2 of $interface_path does not give the ID at each LANES once"
}
regexp $pattern $register_text whole id_value(2) id_value(4)

foreach lanes {2 4} {
  if {![string is digit -strict $base_unstalled($lanes)]} {
    fail "$spec_path gives '$base_unstalled($lanes)' as the base beats in flight at LANES = $lanes"
  }
}

# ======================================================================
# replacements
# ======================================================================

set text [read_file $bench_path]

# replace NAME PATTERN OLD NEW: the one match of PATTERN, whose first
# group must read OLD, becomes NEW
proc replace {name pattern old new} {
  global text bench_path
  set count [regexp -all -- $pattern $text]
  if {$count != 1} {
    fail "$name matches $count times in $bench_path, expected exactly once"
  }
  regexp -indices -- $pattern $text whole group
  lassign $group first last
  set found [string range $text $first $last]
  if {$found ne $old} {
    fail "$name reads '$found' in $bench_path, expected '$old'"
  }
  set text [string replace $text $first $last $new]
}

proc replace_constant {name old new} {
  replace $name "\\m$name\\s*=(?!=)\\s*(\[^;\]*?)\\s*;" $old $new
}

replace banner {\A// -+\n// (tundra_elenc_tb\.sv[^\n]*)\n// -+\n} "tundra_elenc_tb.sv    self-checking top-level testbench" \
  "tundra_elenc_x4_tb.sv    generated by scripts/gen_x4_bench.tcl, do not edit"
replace "bench module" {(?n)^module\s+(tundra_elenc_tb)\s*;} tundra_elenc_tb tundra_elenc_x4_tb
replace "DUT module" {(?n)^\s*(tundra_elenc)\s+dut\s*\(} tundra_elenc tundra_elenc_x4

replace_constant TILE_CYCLES    $tile(2)           $tile(4)
replace_constant LATENCY_CYCLES $latency(2)        $latency(4)
replace_constant BASE_UNSTALLED $base_unstalled(2) $base_unstalled(4)
replace_constant ID_VALUE       "32'h$id_value(2)" "32'h$id_value(4)"

# no other reference to the released block may remain
set left [regexp -all -inline {\mtundra_elenc(?:_tb)?\M} $text]
if {[llength $left] > 0} {
  fail "$bench_path still names [lindex $left 0] after the replacements, [llength $left] times"
}

# ======================================================================
# output
# ======================================================================

set channel [open $output_path.new w]
puts -nonewline $channel $text
close $channel
file rename -force $output_path.new $output_path
puts "gen_x4_bench: wrote $output_path, TILE_CYCLES $tile(4), LATENCY_CYCLES $latency(4), BASE_UNSTALLED $base_unstalled(4), ID_VALUE 32'h$id_value(4)"
