# ============================================================================
# scan_swap.tcl : replace each flip-flop with its scan twin
# ============================================================================

source flow/common.tcl

read_checkpoint $::env(BUILD_DIR)/floorplan/3_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------
set scan_en [$block findBTerm $::env(SCAN_ENABLE)]
if {$scan_en eq "NULL"} {
  utl::error FLW 20 "no $::env(SCAN_ENABLE) port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $scan_en connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# SDFH has two more pins than DFFHQN, which swapMaster refuses, so each flop
# is rebuilt under its own name with D, CLK and QN moved across. SE goes to
# scan_en now; SI stays open until the chains are stitched after placement.
set flop_map {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lassign [split $pair :] plain scan
  dict set flop_map $plain $scan
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name - plain vt]} { continue }
  set name [$inst getName]
  if {![dict exists $flop_map $plain]} {
    utl::error FLW 21 "no scan twin for $master_name"
  }
  set scan_master [$db findMaster "[dict get $flop_map $plain]_ASAP7_75t_$vt"]

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_en_net
  incr swapped
}
puts "scan_swap: $swapped flip-flops swapped"

# ----------------------------------------------------------------------------
# Remaining plain flip-flops
# ----------------------------------------------------------------------------
# Only the reset synchronizers may keep plain flops: asynchronous flops
# whose reset or set pin sits on a reset port, since no scan flop of the kit
# has an asynchronous reset.
set plain_left {}
set synchronizer_flops 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master_name]} { continue }
  if {[is_reset_synchronizer $inst]} {
    incr synchronizer_flops
    continue
  }
  lappend plain_left "[$inst getName] ($master_name)"
}
puts "scan_swap: $synchronizer_flops reset synchronizer flip-flops kept"
if {[llength $plain_left] > 0} {
  utl::error FLW 23 "flip-flops without scan: [join [lrange $plain_left 0 9] {, }]"
}

global_connect
write_db $::env(BUILD_DIR)/place/4_scan.odb
