# usage: RC_LEVEL=tile|top RC_STEP=extracted|estimate RC_OUT=dir RC_FINAL_ODB=6_final.odb
#   RC_SPEF=6_final.spef RC_GRT_ODB=5_1_grt.odb [RC_SETTINGS=file.tcl] [RC_GLOBAL_ROUTE=stored]
#   and the level's stage environment (tile: PLATFORM_DIR SDC CLOCK_TREE_BUILT DONT_USE_CELLS
#   MAX_ROUTING_LAYER FLOW_SCRIPTS LAYER_ADJUSTMENTS; top: FLOW_HOME TOP_VT TOP_THREADS TILE_LIB
#   TILE_LIB_FAST TOP_SDC TOP_DONT_USE TOP_MAX_ROUTING_LAYER TOP_CLOCK_LAYERS TOP_LAYER_ADJUSTMENTS)
#   openroad -no_init -no_splash -threads 2 -exit scripts/rc_correlation.tcl
# The extracted step goes first. The estimate step reads its table, fits the settings and
# estimates again with them, or with RC_SETTINGS when that is given.

proc require {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "rc_correlation: $name is not set"
    }
  }
}

proc require_file {path} {
  if {![file readable $path]} {
    error "rc_correlation: cannot read $path"
  }
}

require {RC_LEVEL RC_STEP RC_OUT}
set level $::env(RC_LEVEL)
set step $::env(RC_STEP)
if {$level ni {tile top}} {
  error "rc_correlation: RC_LEVEL must be tile or top, not $level"
}
if {$step ni {extracted estimate}} {
  error "rc_correlation: RC_STEP must be extracted or estimate, not $step"
}
file mkdir $::env(RC_OUT)

# sign-off slew limit, in ps
set slew_limit 320.0
set out $::env(RC_OUT)
set_thread_count 2

# signal and clock layers of each level
if {$level eq "tile"} {
  require {PLATFORM_DIR SDC CLOCK_TREE_BUILT DONT_USE_CELLS MAX_ROUTING_LAYER FLOW_SCRIPTS LAYER_ADJUSTMENTS}
  set platform_dir $::env(PLATFORM_DIR)
  set fit_layers [list M2 M3 M4 M5 M6]
  set adjustments $::env(LAYER_ADJUSTMENTS)
} else {
  require {FLOW_HOME TOP_VT TOP_THREADS TILE_LIB TILE_LIB_FAST TOP_SDC TOP_DONT_USE TOP_MAX_ROUTING_LAYER
    TOP_CLOCK_LAYERS TOP_LAYER_ADJUSTMENTS}
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  set fit_layers [list M2 M3 M4 M5 M6 M7]
  set adjustments $::env(TOP_LAYER_ADJUSTMENTS)
}

proc timing_setup {level} {
  if {$level eq "tile"} {
    source $::env(FLOW_SCRIPTS)/corner_setup.tcl
    if {$::env(CLOCK_TREE_BUILT)} {
      read_constraints
    }
  } else {
    set dir [file normalize flow/top]
    source $dir/corners.tcl
    source $dir/timing.tcl
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_dont_use $::env(TOP_DONT_USE)
    set_routing_layers -signal M2-$::env(TOP_MAX_ROUTING_LAYER) -clock $::env(TOP_CLOCK_LAYERS)
    # the top's slack figures are taken in functional mode
    set_case_analysis 0 [get_ports scan_en]
  }
  set_thread_count 2
}

# the flow's own wire estimate, restored before each trial setting
proc flow_rc {level} {
  global platform_dir
  source $platform_dir/setRC.tcl
  if {$level eq "tile"} {
    set_wire_rc -clock -layer M5
  } else {
    set_wire_rc -clock -layer M6
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  }
}

# wire values of the flow's placement estimate, as written in the platform's file
proc flow_wire_rc {level} {
  global platform_dir
  set text [exec cat $platform_dir/setRC.tcl]
  set clock_layer [expr {$level eq "tile" ? "M5" : "M6"}]
  if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)} $text -> signal_r signal_c]
      || ![regexp -line "^set_layer_rc -layer $clock_layer -resistance (\\S+) -capacitance (\\S+)" $text \
        -> clock_r clock_c]} {
    error "rc_correlation: no signal or $clock_layer values in $platform_dir/setRC.tcl"
  }
  return [list $signal_r $signal_c $clock_r $clock_c]
}

# Net names lose their escapes, and on the top the names that were changed after
# routing are matched by the same rule.
proc key {name} {
  return [string map {\\ {}} $name]
}

proc plain {name} {
  return [regsub -all {(^|[^\\])[][]} [regsub -all {(^|[^\\])[][]} $name {\1_}] {\1_}]
}

# total resistance (ohm) and capacitance (fF) of every net in a SPEF
proc read_spef_totals {path} {
  require_file $path
  set channel [open $path r]
  fconfigure $channel -buffersize 1048576
  set names [dict create]
  set totals [dict create]
  set r_scale 1.0
  set c_scale 1000.0
  set section ""
  set net ""
  set r 0.0
  set c 0.0
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set fields [split [string trim $line]]
      switch -- [lindex $fields 0] {
        *R_UNIT {
          set r_scale [expr {[lindex $fields 1] * ([lindex $fields 2] eq "KOHM" ? 1000.0 : 1.0)}]
        }
        *C_UNIT {
          set unit [lindex $fields 2]
          set c_scale [expr {[lindex $fields 1] * ($unit eq "PF" ? 1000.0 : ($unit eq "FF" ? 1.0 : 1e15))}]
        }
        *D_NET {
          set net [lindex $fields 1]
          if {[dict exists $names $net]} {
            set net [dict get $names $net]
          }
          set r 0.0
          set c 0.0
          set section ""
        }
        *CAP - *RES - *CONN {
          set section [lindex $fields 0]
        }
        *END {
          dict set totals [key $net] [list [expr {$r * $r_scale}] [expr {$c * $c_scale}]]
          set section ""
        }
        default {
          if {$section eq "" && [llength $fields] == 2 && [regexp {^\*[0-9]+$} [lindex $fields 0]]} {
            dict set names [lindex $fields 0] [lindex $fields 1]
          }
        }
      }
      continue
    }
    if {$section eq "*RES"} {
      set r [expr {$r + [lindex $line end]}]
    } elseif {$section eq "*CAP"} {
      set c [expr {$c + [lindex $line end]}]
    }
  }
  close $channel
  if {[dict size $totals] == 0} {
    error "rc_correlation: no nets in $path"
  }
  return $totals
}

# layer lengths from a report_wire_length file
proc read_lengths {path layers} {
  require_file $path
  set channel [open $path r]
  gets $channel header
  set columns [lrange $header 5 end]
  set lengths [dict create]
  while {[gets $channel line] >= 0} {
    if {[llength $line] < 5} {
      continue
    }
    set row [dict create total [lindex $line 2] vias [lindex $line 4]]
    foreach column $columns value [lrange $line 5 end] {
      regsub {_wl$} $column {} layer
      if {$layer in $layers} {
        dict set row $layer $value
      }
    }
    dict set lengths [key [lindex $line 1]] $row
  }
  close $channel
  return $lengths
}

# per net: class, fanout, worst wire delay and worst load slew at the slow corner
proc net_table {} {
  set classes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set classes [key [$net getName]] [string tolower [$net getSigType]]
  }
  set table [dict create]
  # nets driven from a port are left out, since port objects carry no arrival
  foreach net [get_nets *] {
    set name [key [get_full_name $net]]
    if {![dict exists $classes $name]} {
      continue
    }
    set class [dict get $classes $name]
    if {$class ni {signal clock}} {
      continue
    }
    set driver ""
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
      switch -- [get_property $pin direction] {
        output { set driver $pin }
        input { lappend loads $pin }
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set delay ""
    set slew ""
    set over 0
    set driver_rise [get_property $driver arrival_max_rise]
    set driver_fall [get_property $driver arrival_max_fall]
    foreach load $loads {
      foreach edge {rise fall} driver_arrival [list $driver_rise $driver_fall] {
        set arrival [get_property $load arrival_max_$edge]
        if {[string is double -strict $arrival] && [string is double -strict $driver_arrival]
            && abs($arrival) < 1e6 && abs($driver_arrival) < 1e6} {
          set wire [expr {$arrival - $driver_arrival}]
          if {$delay eq "" || $wire > $delay} {
            set delay $wire
          }
        }
      }
      set load_slew [get_property $load slew_max]
      if {[string is double -strict $load_slew] && ($slew eq "" || $load_slew > $slew)} {
        set slew $load_slew
      }
      if {[string is double -strict $load_slew] && $load_slew > $::slew_limit} {
        incr over
      }
    }
    dict set table $name [dict create class $class fanout [llength $loads] \
      delay $delay slew $slew over $over]
  }
  return $table
}

proc timing_summary {label table} {
  set scene [sta::find_scene slow]
  set over 0
  dict for {name row} $table {
    incr over [dict get $row over]
  }
  set line [format "%s: slow setup wns %s ps, tns %s ps, %d load pins over %.0f ps, %d library slew violations" \
    $label [sta::format_time [sta::worst_slack_scene $scene max] 1] \
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] $over $::slew_limit \
    [sta::max_slew_violation_count]]
  puts $line
  return $line
}

proc write_table {path table spef} {
  set channel [open $path w]
  puts $channel "net\tclass\tfanout\tcap_ff\tres_ohm\tdelay_ps\tslew_ps\tover_limit"
  dict for {name row} $table {
    set res ""
    set cap ""
    if {[dict exists $spef $name]} {
      lassign [dict get $spef $name] res cap
      set res [format %.2f $res]
      set cap [format %.4f $cap]
    }
    dict with row {
      puts $channel [join [list $name $class $fanout $cap $res $delay $slew $over] \t]
    }
  }
  close $channel
}

proc read_table {path} {
  require_file $path
  set channel [open $path r]
  gets $channel header
  set table [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] name class fanout cap res delay slew over
    dict set table $name [dict create class $class fanout $fanout cap $cap res $res delay $delay slew $slew \
      over $over]
  }
  close $channel
  return $table
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return ""
  }
  return [lindex $sorted [expr {min($count - 1, int($fraction * $count))}]]
}

# median and 90th percentile of estimate over extraction, and the ratio of the sums
proc ratio_line {label estimate extracted field class {minimum 0.0}} {
  set ratios {}
  set sum_estimate 0.0
  set sum_extracted 0.0
  dict for {name row} $extracted {
    if {![dict exists $estimate $name] || [dict get $row class] ne $class} {
      continue
    }
    set a [dict get $estimate $name $field]
    set b [dict get $row $field]
    if {![string is double -strict $a] || ![string is double -strict $b] || $b <= $minimum} {
      continue
    }
    lappend ratios [expr {$a / $b}]
    set sum_estimate [expr {$sum_estimate + $a}]
    set sum_extracted [expr {$sum_extracted + $b}]
  }
  if {[llength $ratios] == 0} {
    return [format "%-22s %-7s %-6s no nets" $label $class $field]
  }
  return [format "%-22s %-7s %-6s nets %6d  median %.3f  p10 %.3f  p90 %.3f  sum %.3f" $label $class $field \
    [llength $ratios] [percentile $ratios 0.5] [percentile $ratios 0.1] [percentile $ratios 0.9] \
    [expr {$sum_estimate / $sum_extracted}]]
}

# worst load slews, estimate against extraction
proc worst_slews {estimate extracted count} {
  set rows {}
  dict for {name row} $extracted {
    if {[string is double -strict [dict get $row slew]]} {
      lappend rows [list $name [dict get $row slew]]
    }
  }
  set lines {}
  foreach row [lrange [lsort -real -decreasing -index 1 $rows] 0 [expr {$count - 1}]] {
    lassign $row name slew
    set other "-"
    if {[dict exists $estimate $name]} {
      set other [dict get $estimate $name slew]
    }
    lappend lines [format "%-40s extracted %6.1f ps  estimate %6s ps" $name $slew \
      [expr {[string is double -strict $other] ? [format %.1f $other] : $other}]]
  }
  return $lines
}

# extraction of the routed database
if {$step eq "extracted"} {
  require {RC_FINAL_ODB RC_SPEF}
  require_file $::env(RC_FINAL_ODB)
  require_file $::env(RC_SPEF)
  read_db $::env(RC_FINAL_ODB)
  timing_setup $level
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RC_SPEF)
  }
  report_wire_length -net * -detailed_route -verbose -file $out/extracted_lengths.txt
  set spef [read_spef_totals $::env(RC_SPEF)]
  set table [net_table]
  write_table $out/extracted.tsv $table $spef
  set summary [open $out/extracted_summary.txt w]
  puts $summary [timing_summary extracted $table]
  puts $summary "nets [dict size $table]"
  close $summary
  exit
}

# estimates of the global-routed database
require {RC_GRT_ODB}
require_file $::env(RC_GRT_ODB)
set extracted [read_table $out/extracted.tsv]
set extracted_lengths [read_lengths $out/extracted_lengths.txt [concat M1 $fit_layers]]
read_db $::env(RC_GRT_ODB)
timing_setup $level
# RC_GLOBAL_ROUTE=stored keeps the routes that the database holds, the ones detailed
# routing followed, instead of routing again
if {[info exists ::env(RC_GLOBAL_ROUTE)] && $::env(RC_GLOBAL_ROUTE) eq "stored"} {
  if {![grt::have_routes]} {
    error "rc_correlation: $::env(RC_GRT_ODB) holds no global routes"
  }
} else {
  foreach {layer adjustment} $adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion
}
report_wire_length -net * -global_route -verbose -file $out/grt_lengths.txt
set grt_lengths [read_lengths $out/grt_lengths.txt [concat M1 $fit_layers]]

# the top's nets renamed after routing
set renamed [dict create]
if {$level eq "top"} {
  foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[dict exists $extracted [key $name]]} {
      continue
    }
    foreach candidate [list [plain $name] [plain $name]_net] {
      if {[dict exists $extracted [key $candidate]]} {
        dict set renamed [key $name] [key $candidate]
        break
      }
    }
  }
  puts "rc_correlation: [dict size $renamed] nets matched under their routed names"
}

proc rename_table {table renamed} {
  set result [dict create]
  dict for {name row} $table {
    if {[dict exists $renamed $name]} {
      set name [dict get $renamed $name]
    }
    dict set result $name $row
  }
  return $result
}

proc estimate {mode label} {
  global out renamed level
  # the estimate writes one SPEF a scene, named after the scene
  estimate_parasitics -$mode -spef_file $out/$label.spef
  set table [rename_table [net_table] $renamed]
  set spef [rename_table [read_spef_totals $out/${label}_slow.spef] $renamed]
  file delete $out/${label}_slow.spef $out/${label}_fast.spef
  write_table $out/$label.tsv $table $spef
  set table [read_table $out/$label.tsv]
  return [list $table [timing_summary $label $table]]
}

proc compare {label table} {
  global extracted
  set lines {}
  foreach class {signal clock} {
    lappend lines [ratio_line $label $table $extracted cap $class 0.05]
    lappend lines [ratio_line $label $table $extracted res $class 1.0]
    lappend lines [ratio_line $label $table $extracted delay $class 0.5]
    lappend lines [ratio_line $label $table $extracted slew $class 0.0]
  }
  return $lines
}

# by dominant routed layer, the layer that holds most of the net's length
proc layer_lines {label table} {
  global extracted extracted_lengths fit_layers
  set lines {}
  foreach layer $fit_layers {
    set subset [dict create]
    dict for {name row} $extracted {
      if {![dict exists $extracted_lengths $name]} {
        continue
      }
      set lengths [dict get $extracted_lengths $name]
      set total [dict get $lengths total]
      if {$total < 5.0 || [dict get $lengths $layer] < 0.5 * $total} {
        continue
      }
      dict set subset $name $row
    }
    foreach class {signal clock} {
      lappend lines [ratio_line "$label $layer" $table $subset cap $class 0.05]
      lappend lines [ratio_line "$label $layer" $table $subset res $class 1.0]
    }
  }
  return $lines
}

# ratio of sums of one field, estimate over extraction, over the nets a filter keeps
proc sum_ratio {estimate field names} {
  global extracted
  set sum_estimate 0.0
  set sum_extracted 0.0
  foreach name $names {
    if {![dict exists $estimate $name]} {
      continue
    }
    set a [dict get $estimate $name $field]
    set b [dict get $extracted $name $field]
    if {[string is double -strict $a] && [string is double -strict $b]} {
      set sum_estimate [expr {$sum_estimate + $a}]
      set sum_extracted [expr {$sum_extracted + $b}]
    }
  }
  if {$sum_estimate <= 0.0} {
    return 1.0
  }
  return [expr {$sum_estimate / $sum_extracted}]
}

# median wire delay ratio over the nets with at least 5 ps of extracted wire delay
proc delay_ratio {estimate names} {
  global extracted
  set ratios {}
  foreach name $names {
    if {![dict exists $estimate $name]} {
      continue
    }
    set a [dict get $estimate $name delay]
    set b [dict get $extracted $name delay]
    if {[string is double -strict $a] && [string is double -strict $b] && $b >= 5.0} {
      lappend ratios [expr {$a / $b}]
    }
  }
  if {[llength $ratios] < 20} {
    error "rc_correlation: too few nets with wire delay to fit"
  }
  return [percentile $ratios 0.5]
}

# Capacitance is scaled to the extracted total. Resistance is scaled so that the median
# wire delay of the longer nets agrees, because the routed nets carry more resistance on
# the path to each load than the estimate's tree at the same total.
proc fit_settings {placement grt} {
  global extracted extracted_lengths fit_layers level platform_dir
  set names [dict create signal {} clock {}]
  dict for {name row} $extracted {
    dict lappend names [dict get $row class] $name
  }
  set all [concat [dict get $names signal] [dict get $names clock]]
  set lines {}

  # placement, by class
  lassign [flow_wire_rc $level] signal_r signal_c clock_r clock_c
  foreach class {signal clock} r [list $signal_r $clock_r] c [list $signal_c $clock_c] {
    set c_scale [expr {1.0 / [sum_ratio $placement cap [dict get $names $class]]}]
    set r_scale [expr {1.0 / ([delay_ratio $placement [dict get $names $class]] * $c_scale)}]
    lappend lines [format "# placement %s: capacitance x%.3f, resistance x%.3f" $class $c_scale $r_scale]
    lappend lines [format "set_wire_rc -%s -resistance %.5E -capacitance %.5E" $class \
      [expr {$r * $r_scale}] [expr {$c * $c_scale}]]
  }

  # global route: capacitance by the layer that holds most of a net, resistance by the signal nets' delay
  set overall [expr {1.0 / [sum_ratio $grt cap $all]}]
  set r_scale [expr {1.0 / ([delay_ratio $grt [dict get $names signal]] * $overall)}]
  lappend lines [format "# global route: capacitance x%.3f overall, resistance x%.3f" $overall $r_scale]
  set text [exec cat $platform_dir/setRC.tcl]
  foreach layer $fit_layers {
    set members {}
    foreach name $all {
      if {[dict exists $extracted_lengths $name]} {
        set lengths [dict get $extracted_lengths $name]
        if {[dict get $lengths total] >= 5.0 && [dict get $lengths $layer] >= 0.5 * [dict get $lengths total]} {
          lappend members $name
        }
      }
    }
    set c_scale $overall
    if {[llength $members] >= 20} {
      set c_scale [expr {1.0 / [sum_ratio $grt cap $members]}]
    }
    if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $text -> r c]} {
      error "rc_correlation: no $layer values in $platform_dir/setRC.tcl"
    }
    lappend lines [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $layer \
      [expr {$r * $r_scale}] [expr {$c * $c_scale}]]
  }
  return $lines
}

# before: the flow's settings
flow_rc $level
lassign [estimate placement placement_flow] placement_flow summary_placement_flow
lassign [estimate global_routing grt_flow] grt_flow summary_grt_flow

# after: fitted or given settings
if {[info exists ::env(RC_SETTINGS)] && $::env(RC_SETTINGS) ne ""} {
  require_file $::env(RC_SETTINGS)
  set settings $::env(RC_SETTINGS)
} else {
  set settings $out/rc_fitted.tcl
  set channel [open $settings w]
  foreach line [fit_settings $placement_flow $grt_flow] {
    puts $channel $line
  }
  close $channel
}
flow_rc $level
source $settings
lassign [estimate placement placement_fitted] placement_fitted summary_placement_fitted
lassign [estimate global_routing grt_fitted] grt_fitted summary_grt_fitted

# report
set extracted_summary [open $out/extracted_summary.txt r]
set report [open $out/correlation.txt w]
puts $report "settings: $settings"
puts $report [read $extracted_summary]
close $extracted_summary
foreach line [list $summary_placement_flow $summary_grt_flow $summary_placement_fitted $summary_grt_fitted] {
  puts $report $line
}
puts $report "\nratio estimate / extraction"
foreach {label table} [list placement_flow $placement_flow grt_flow $grt_flow \
    placement_fitted $placement_fitted grt_fitted $grt_fitted] {
  foreach line [compare $label $table] {
    puts $report $line
  }
}
puts $report "\nby dominant layer"
foreach {label table} [list placement_flow $placement_flow grt_flow $grt_flow \
    placement_fitted $placement_fitted grt_fitted $grt_fitted] {
  foreach line [layer_lines $label $table] {
    puts $report $line
  }
}
foreach {label table} [list placement_flow $placement_flow grt_flow $grt_flow \
    placement_fitted $placement_fitted grt_fitted $grt_fitted] {
  puts $report "\nworst load slews, $label"
  foreach line [worst_slews $table $extracted 10] {
    puts $report $line
  }
}
close $report
puts [exec cat $out/correlation.txt]
