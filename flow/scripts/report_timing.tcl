estimate_parasitics -placement
set report_file $::env(REPORT_DIR)/$::env(STAGE_NAME).rpt

tee -quiet -file $report_file {report_worst_slack -max -digits 1}
tee -quiet -append -file $report_file {report_tns -digits 1}
tee -quiet -append -file $report_file {report_worst_slack -min -digits 1}
tee -quiet -append -file $report_file {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -quiet -append -file $report_file {report_design_area}
tee -quiet -append -file $report_file {report_checks -path_delay max -group_path_count 20 -format end}
tee -quiet -append -file $report_file {report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1}

# cell mix by threshold voltage, taps aside
set counts {L 0 R 0 SL 0}
set flops 0
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  dict incr counts $vt
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    incr flops
  }
}
set summary [format "cells %d, flops %d, LVT %.1f %%, RVT %.1f %%, SLVT %.1f %%" $cells $flops \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
set channel [open $report_file a]
puts $channel $summary
close $channel

puts "$::env(STAGE_NAME): worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, tns [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "$::env(STAGE_NAME): $summary"
