set report_file $::env(REPORT_DIR)/$::env(STAGE_NAME).rpt
set channel [open $report_file w]
close $channel

# slack at each corner
set slack_lines {}
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  lappend slack_lines [format "%s: setup %s ps, tns %s ps, hold %s ps, tns %s ps" $corner \
    [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] \
    [sta::format_time [sta::worst_slack_scene $scene min] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1]]
}

# clock tree
tee -quiet -append -file $report_file {report_clock_skew -setup -digits 1}
tee -quiet -append -file $report_file {report_clock_skew -hold -digits 1}
tee -quiet -append -file $report_file {report_clock_latency -scenes slow -digits 1}
tee -quiet -append -file $report_file {report_clock_latency -scenes fast -digits 1}

# The clock-pin slew limit is set at the typical corner, which the slow corner bounds.
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
lappend slack_lines [format "clock pin slew at slow, worst %.1f ps at %s" $worst_slew $worst_pin]

tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report_file {report_design_area}
tee -quiet -append -file $report_file {report_checks -path_delay max -scenes slow -group_path_count 20 -format end}
tee -quiet -append -file $report_file {report_checks -path_delay min -scenes fast -group_path_count 20 -format end}
tee -quiet -append -file $report_file {report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $report_file {report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 1}

# cell mix by threshold voltage, taps and fill aside
set counts {L 0 R 0 SL 0}
set flops 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  dict incr counts $vt
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    incr flops
  }
}
lappend slack_lines [format "cells %d, flops %d, LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" $cells $flops \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]

set channel [open $report_file a]
foreach line $slack_lines {
  puts $channel $line
  puts "$::env(STAGE_NAME): $line"
}
close $channel
