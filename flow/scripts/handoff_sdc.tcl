# One corner a session, as the sign-off reads the SDC: its port budgets then
# refer to the register nearest that corner's mean clock arrival. No register
# stands at the mean of all three corners, and one picked for all of them read
# the routed tile's hold at FF 1.6 ps better than the sign-off did.
set corner $::env(HANDOFF_CORNER)
if {[info commands suppress_message] ne ""} {
  suppress_message STA 1212
} else {
  suppress_msg 1212
}
source [file join [file dirname [info script]] liberty.tcl]
read_cell_libraries [string toupper $corner] $::env(HANDOFF_VTS)
if {[info exists ::env(HANDOFF_TILE_VIEWS)]} {
  read_liberty $::env(HANDOFF_TILE_VIEWS)/tsu_tile_$corner.lib
}

# the netlist alone, as a timer without the database reads the hand-off
if {[info exists ::env(HANDOFF_NETLIST)]} {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_DESIGN)
} else {
  read_db $::env(HANDOFF_ODB)
}
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# stand-alone copy
if {[info exists ::env(HANDOFF_WRITE)]} {
  write_sdc -no_timestamp -digits 4 $::env(HANDOFF_WRITE)
  set channel [open $::env(HANDOFF_WRITE)]
  set text [read $channel]
  close $channel
  if {[regexp -line {^\s*source\s|/opt/signoff} $text found]} {
    error "$::env(HANDOFF_WRITE) still holds '$found'"
  }
  set references [lsort -unique [regexp -all -inline {reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  puts "handoff sdc: wrote $::env(HANDOFF_WRITE), [llength $references] reference pins"
  foreach reference $references {
    puts "handoff sdc:   [string range $reference 14 end]"
  }
}

# Slack of every endpoint in every path group, setup and hold. The
# unconstrained group has none.
set figures [dict create]
foreach {check delay} {setup max hold min} {
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach end [find_timing_paths -path_delay $delay -path_group [list $group] \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set pin [string map {\\ {}} [get_full_name [get_property $end endpoint]]]
      dict set figures [list $corner $check $group $pin] [get_property $end slack]
    }
  }
}
set channel [open $::env(HANDOFF_FIGURES) w]
dict for {key slack} $figures {
  puts $channel [list {*}$key [format %.4f $slack]]
}
close $channel
puts "handoff sdc: [dict size $figures] endpoint slacks in $::env(HANDOFF_FIGURES)"

# against the figures of the source SDC
if {[info exists ::env(HANDOFF_REFERENCE)]} {
  set reference [dict create]
  set channel [open $::env(HANDOFF_REFERENCE)]
  while {[gets $channel line] >= 0} {
    dict set reference [lrange $line 0 3] [lindex $line 4]
  }
  close $channel

  set groups [dict create]
  foreach key [lsort -unique [concat [dict keys $reference] [dict keys $figures]]] {
    set group [lrange $key 0 2]
    if {![dict exists $groups $group]} {
      dict set groups $group {count 0 missing 0 worst_source 1e30 worst_handoff 1e30 largest 0}
    }
    dict with groups $group {
      incr count
      if {![dict exists $reference $key] || ![dict exists $figures $key]} {
        incr missing
      } else {
        set source [dict get $reference $key]
        set handoff [dict get $figures $key]
        set worst_source [expr {min($worst_source, $source)}]
        set worst_handoff [expr {min($worst_handoff, $handoff)}]
        set largest [expr {max($largest, abs($handoff - $source))}]
      }
    }
  }

  set failed 0
  dict for {group values} $groups {
    dict with values {
      set verdict [expr {$missing == 0 && $largest <= $::env(HANDOFF_TOLERANCE) ? "same" : "DIFFERENT"}]
      puts [format "handoff sdc: %-2s %-5s %-10s %5d endpoints, %d in one only, worst %+.3f ps (source) %+.3f ps (hand-off), largest difference %.4f ps, %s" \
        {*}$group $count $missing $worst_source $worst_handoff $largest $verdict]
    }
    if {$verdict ne "same"} {
      incr failed
    }
  }
  if {$failed} {
    puts "handoff sdc: FAIL, $failed path groups with a difference beyond $::env(HANDOFF_TOLERANCE) ps"
    exit 1
  }
  puts "handoff sdc: PASS, every endpoint within $::env(HANDOFF_TOLERANCE) ps"
}
