suppress_message STA 1212
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*] {
      read_liberty $file
    }
  }
}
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

# The activity file of the sign-off command's power check sets an array in its
# own namespace, which must exist before the file is sourced.
if {$::env(IR_ACTIVITY) ne ""} {
  namespace eval ::so {}
  source $::env(IR_ACTIVITY)
} else {
  set_power_activity -global -activity $::env(IR_GLOBAL_ACTIVITY) -duty 0.5 -clock [get_clocks clk]
}

# activity coverage of the cell pins; a hardened block's pins take their
# activity from the block's own file
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ni {input output}} {
    continue
  }
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] in $::env(IR_BLOCKS)} {
    continue
  }
  incr pins
  if {[lindex [get_property $pin activity] 2] eq "user"} {
    incr annotated
  }
}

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
if {$total <= 0} {
  error "no power in $::env(IR_ODB)"
}
if {$::env(IR_ACTIVITY) ne "" && $annotated < 0.95 * $pins} {
  error "$::env(IR_ACTIVITY) gives the activity of $annotated of $pins pins"
}
