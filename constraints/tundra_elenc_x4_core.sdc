# ----------------------------------------------------------------------
# tundra_elenc_x4_core.sdc    released constraints under the core instance
# ----------------------------------------------------------------------

# Read from the project's root by the derivative's constraints of each
# mode, which then read the released file through read_under_core.

# ----------------------------------------------------------------------
# core instance
# ----------------------------------------------------------------------
# The block holds one APB request register, and the path in front of it
# is the instance of tundra_elenc that the wrapper holds.
set core_anchor [get_cells -quiet {*u_apb_if/request$*}]
if {[llength $core_anchor] != 1} {
  error "expected one APB request register under the wrapper, found [llength $core_anchor]"
}
if {![regexp {^(.+[/.])u_apb_if/request\$} [get_full_name $core_anchor] -> core_path]} {
  error "APB request register [get_full_name $core_anchor] is not under an instance"
}

# ----------------------------------------------------------------------
# inner queries
# ----------------------------------------------------------------------
# While a released file is read, a get_cells or get_pins whose patterns
# name a unit (u_*) is answered under the core instance and must match
# exactly the count listed for it. Other queries, such as the scan
# lockup latches that the flow adds at the top, pass unchanged.
proc core_query {real expected args} {
  set patterns [lindex $args end]
  set inner    [lsearch -all -inline -glob $patterns u_*]
  if {[llength $inner] == 0} {
    return [$real {*}$args]
  }
  set names [join $patterns " "]
  if {[llength $inner] != [llength $patterns]} {
    error "query {$names} mixes inner and top-level names"
  }
  if {![dict exists $expected $names]} {
    error "inner query {$names} has no count listed for the core"
  }

  set found [$real -quiet [lmap pattern $patterns {string cat $::core_path $pattern}]]
  set count [dict get $expected $names]
  if {[llength $found] != $count} {
    error "query {$names} matches [llength $found] objects under $::core_path, expected $count"
  }
  dict set ::core_queries_made $names 1
  return $found
}

# Every listed query must be made, so that a stale entry shows.
proc read_under_core {file queries} {
  set expected {}
  foreach {patterns count} $queries {
    dict set expected [join $patterns " "] $count
  }
  set ::core_queries_made {}

  foreach command {get_cells get_pins} {
    set real [namespace origin $command]
    rename ::$command ::core_outer_$command
    interp alias {} ::$command {} ::core_query $real $expected
  }
  try {
    uplevel #0 [list source $file]
  } finally {
    foreach command {get_cells get_pins} {
      rename ::$command {}
      rename ::core_outer_$command ::$command
    }
  }

  foreach names [dict keys $expected] {
    if {![dict exists $::core_queries_made $names]} {
      error "listed query {$names} is not made by $file"
    }
  }
}
