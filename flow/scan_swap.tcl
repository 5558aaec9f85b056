# ----------------------------------------------------------------------
# scan_swap.tcl    replace flip-flops by SDFH scan flip-flops
# ----------------------------------------------------------------------

# scan_replace fails on ASAP7, so each flop is rebuilt by hand. DFFHQN
# and SDFH both give the inverted D on QN, so the nets move across as
# they are. A DFFHQx4 gives Q, and takes an inverter behind QN. Scan
# inputs stay open until the chains are stitched.
#
# Synchronizer flops stay plain DFFHQN and out of the chains, so that
# each first stage drives its second stage alone and no scan mux sits
# where a metastable value settles.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped     0
set inverted    0
set kept        0

foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN?x([1-4])_ASAP7_75t_(S?L)$} $name -> drive vt]} {
    continue
  }
  if {[string match {*_sync[./]*} [$inst getName]]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${vt}]

  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  [$scan_flop findITerm SE] connect $scan_enable
  foreach pin {CLK D QN VDD VSS} {
    if {[dict exists $nets $pin]} {
      [$scan_flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  if {[dict exists $nets Q]} {
    set inverted_q [odb::dbNet_create $block ${inst_name}_qn]
    set inverter   [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_${vt}] ${inst_name}_q_inv]
    [$scan_flop findITerm QN] connect $inverted_q
    [$inverter findITerm A]   connect $inverted_q
    [$inverter findITerm Y]   connect [dict get $nets Q]
    incr inverted
  }
  incr swapped
}
global_connect
puts "scan flops: $swapped swapped to SDFH, $inverted with an inverter on Q, $kept synchronizer flops kept"
