suppress_message STA 1212
source [file join [file dirname [info script]] .. flow scripts liberty.tcl]
read_cell_libraries TT {LVT RVT SLVT}
foreach file $::env(IR_BLOCK_LIBS) {
  read_liberty $file
}

read_db $::env(IR_ODB)
read_sdc $::env(IR_SDC)

# parasitics
if {$::env(IR_SPEF) ne ""} {
  read_spef $::env(IR_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# Every pin takes the toggle rate and duty that the workload's simulation of
# the final netlist counted (the activity file of the sign-off run). OpenSTA
# applies such a value only to pins that its forward pass reaches, and the
# pass never starts at a clock source, so the clocks are removed and the
# clock trees carry their simulated, gated rates. The file sets an array in its
# own namespace, which must exist before it is sourced.
if {$::env(IR_ACTIVITY) ne ""} {
  delete_clock [all_clocks]
  namespace eval ::so {}
  source $::env(IR_ACTIVITY)
} else {
  set_power_activity -global -activity $::env(IR_GLOBAL_ACTIVITY) -duty 0.5 -clock [get_clocks clk]
}

# activity coverage of the cell pins; a hardened block's pins take their
# activity from the block's own file
set pins 0
set annotated 0
set origins [dict create]
set missing [open $::env(IR_UNANNOTATED_OUT) w]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
  if {$master in $::env(IR_BLOCKS)} {
    continue
  }
  incr pins
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin eq "user"} {
    incr annotated
  } else {
    puts $missing "[get_full_name $pin]\t$master\t$origin"
  }
}
close $missing

# instance power
set out [open $::env(IR_POWER_OUT) w]
puts $out "instance\tmaster\tpower_w"
set total 0.0
set cells 0
set blocks 0
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [[$db_inst getMaster] getName]
  if {$master in $::env(IR_BLOCKS)} {
    incr blocks
    continue
  }
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  puts $out [format "%s\t%s\t%.6e" [$db_inst getName] $master $power]
  set total [expr {$total + $power}]
  incr cells
}
close $out

report_power
puts [format "POWER total %.4f mW cells %d blocks %d pins %d annotated %d" \
  [expr {$total * 1e3}] $cells $blocks $pins $annotated]
puts "ACTIVITY origins $origins"
if {$total <= 0} {
  error "no power in $::env(IR_ODB)"
}
if {$::env(IR_ACTIVITY) ne "" && $annotated < 0.95 * $pins} {
  error "$::env(IR_ACTIVITY) gives the activity of $annotated of $pins pins"
}
