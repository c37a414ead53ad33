source [file join [file dirname [info script]] common.tcl]
set_thread_count $thread_count
read_checkpoint pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SWAP FLOPS FOR SCAN FLOPS
# ASAP7's scan flops have QN only, like the flops they replace. None has an
# asynchronous control, so a flop without a twin stops the flow.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set base [base_master [$master getName]]
  if {![regexp {^(DFF|DHL|DLL|SDF)} $base]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $scan_twin $base]} {
    utl::error FLW 30 "[plain_name $inst] ([$master getName]) has no scan twin"
  }
  set twin [$db findMaster [dict get $scan_twin $base]_ASAP7_75t_[flavor_of [$master getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  incr swapped
}
utl::report "Swapped $swapped flops for scan flops"

global_connect
check_supplies

write_checkpoint scan_swap
