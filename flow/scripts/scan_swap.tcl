set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every flop becomes its scan twin under the same name. swapMaster refuses masters with
# more pins, so the twin is created beside the flop and takes over its nets.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
    continue
  }
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$drive$suffix] ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

# clock gates open while scan_en is high
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable} {
    $test_enable disconnect
    $test_enable connect $scan_enable
  }
  incr gates
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "flops or latches without a scan twin: [lrange $plain 0 9]"
}

global_connect
puts "scan flops $swapped, clock gates $gates"
write_db $::env(STAGE_OUTPUT)
