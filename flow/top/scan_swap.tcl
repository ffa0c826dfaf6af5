read_db $::env(TOP_IN)
source [file join [file dirname [info script]] corner.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each flop of the top is rebuilt under its name as the scan flop of the same
# drive and Vt. The scan input stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge drive suffix]} {
    if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]} {
      lappend kept "[$inst getName] ([$master getName])"
    }
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_$suffix] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect

set report [open $::env(TOP_REPORTS)/scan_swap.txt w]
puts $report "scan flops  $swapped"
puts $report "kept        [llength $kept]"
foreach entry $kept {
  puts $report "  $entry"
}
close $report
puts "scan flops $swapped, other sequential cells [llength $kept]"

write_db $::env(TOP_OUT)
