read_db $::env(TOP_IN)
suppress_message STA 1212
source [file join [file dirname [info script]] .. scripts liberty.tcl]
read_cell_libraries [dict get {ss SS ff FF tt TT} $::env(CORNER)] $::env(TOP_VT)
set tile_lib [file join $::env(TILE_VIEWS) tsu_tile_$::env(CORNER).lib]
read_liberty $tile_lib
source [file join [file dirname [info script]] wire_rc.tcl]
if {[info exists ::env(TOP_SPEF)]} {
  read_spef $::env(TOP_SPEF)
} else {
  estimate_parasitics -placement
}
# The SDC picks the register nearest the mean clock arrival from the parasitics
# loaded when it is read, so it comes after them.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)

# the tiles' registers through the view's insertion table
source [file join [file dirname [info script]] tile_clock.tcl]

set report [open $::env(REPORT) w]
set failures 0
foreach clock {clk ring_clk} {
  set top [mean_arrival [lmap pin [all_registers -clock $clock -clock_pins] {
    expr {[string match u_tile* [get_full_name $pin]] ? [continue] : $pin}
  }]]
  puts $report [format "%s %s: top registers' mean arrival %.1f ps" $::env(CORNER) $clock $top]
  set last ""
  foreach index {0 1 2 3 4 5 6 7} {
    set pin [get_pins u_tile$index/$clock]
    set arrival [tile_register_arrival $pin $tile_lib $clock]
    set line [format "%s %s: u_tile%d pin %.1f ps at %.1f ps slew, registers %.1f ps, %+.1f ps from the top's mean" \
      $::env(CORNER) $clock $index [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] \
      $arrival [expr {$arrival - $top}]]
    if {$clock eq "clk" && abs($arrival - $top) > $::env(TOP_LIMIT)} {
      append line " FAIL"
      incr failures
    }
    if {$last ne ""} {
      append line [format ", %+.1f ps from u_tile%d" [expr {$arrival - $last}] [expr {$index - 1}]]
      if {$clock eq "clk" && abs($arrival - $last) > $::env(ADJACENT_LIMIT)} {
        append line " FAIL"
        incr failures
      }
    }
    set last $arrival
    puts $report $line
  }
}
puts $report "$::env(CORNER): $failures limits missed"
close $report
if {$failures} {
  error "$failures clock balance limits missed at $::env(CORNER), see $::env(REPORT)"
}
