source $::env(FLOW_SCRIPTS)/liberty.tcl
suppress_message STA 1212
read_cell_libraries SS {LVT RVT SLVT}
read_db $::env(CHECK_ODB)
set failures 0

proc verdict {item passed text} {
  global failures
  if {$passed} {
    puts "PASS $item: $text"
  } else {
    puts "FAIL $item: $text"
    incr failures
  }
}

# every supply pin on its net
set block [ord::get_db_block]
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {[llength $open] == 0}] "[llength $open] supply pins off their net [lrange $open 0 9]"

# macros placed, fixed, inside the core and apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set core [$block getCoreArea]
set bad {}
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad [$macro getName]
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend bad "[$macro getName] overlaps [$other getName]"
    }
  }
}
verdict macros [expr {[llength $bad] == 0}] "[llength $macros] macros, [llength $bad] misplaced [lrange $bad 0 9]"

if {$failures} {
  puts "check_placed: $failures items failed"
  exit 1
}
puts "check_placed: all items passed"
