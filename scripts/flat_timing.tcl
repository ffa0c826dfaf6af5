set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "?"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "?"}]

proc stop {text} {
  puts "FLAT TIMING ERROR $::corner $::mode: $text"
  exit 1
}

# inputs
set skip_top_spef [expr {[info exists ::env(SKIP_TOP_SPEF)] && $::env(SKIP_TOP_SPEF) eq "1"}]
set files {TOP_NETLIST TILE_NETLIST TILE_SPEF TOP_SDC}
if {!$skip_top_spef} {
  lappend files TOP_SPEF
}
foreach name [list CORNER MODE FLOW_HOME REPORT {*}$files] {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name $files {
  if {![file isfile $::env($name)]} {
    stop "$name $::env($name) is missing"
  }
}
if {![dict exists {ss SS ff FF} $corner] || $mode ni {func shift}} {
  stop "CORNER must be ss or ff and MODE func or shift"
}
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]

proc say {text} {
  puts $text
  puts $::report $text
}

# one corner a session
set tag [dict get {ss SS ff FF} $corner]
suppress_msg 1212
source [file join [file dirname [info script]] .. flow scripts liberty.tcl]
read_cell_libraries $tag {LVT RVT SLVT}

# flat netlist
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
sta::redirect_file_begin $::env(REPORT).link
link_design tsu_top
sta::redirect_file_end
set link_log [read [set file [open $::env(REPORT).link]]]
close $file

# Taps, fillers and decaps have no Liberty and link as black boxes. Any other missing
# module would drop its paths without a word, so it stops the run.
set missing [lsort -unique [regexp -all -inline {module \S+ not found} $link_log]]
set physical [lsearch -all -inline -regexp $missing {module (TAPCELL|FILLER|DECAP)\S*_ASAP7_75t_(L|R|SL) }]
if {[llength $missing] != [llength $physical]} {
  stop "link left black boxes: [lrange [lsort [lmap line $missing {lindex $line 1}]] 0 9]"
}
set tiles [lsort [lmap tile [get_cells -filter "ref_name == tsu_tile" *] {get_full_name $tile}]]
if {[llength $tiles] != 8} {
  stop "found [llength $tiles] tsu_tile instances, not 8"
}
say "flat timing $corner $mode: [llength $tiles] tiles, [llength $physical] physical-only cell types as black boxes"

# parasitics
if {!$skip_top_spef} {
  read_spef $::env(TOP_SPEF)
}
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# A driver with no load, such as a spare tie cell, has no net in the SPEF and is not counted.
sta::redirect_file_begin $::env(REPORT).parasitics
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set annotation [read [set file [open $::env(REPORT).parasitics]]]
close $file
set section ""
set unannotated {}
set partial {}
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  if {$skip_top_spef && [lindex [split $driver /] 0] ni $tiles} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
  if {$net eq ""} {
    set net [get_nets $driver]
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {$section eq "unannotated" && [llength $loads]} {
    lappend unannotated $driver
  } elseif {$section eq "partially unannotated" && !$skip_top_spef} {
    lappend partial $driver
  }
}
if {$section eq ""} {
  stop "report_parasitic_annotation printed no summary"
}
say "parasitics: [llength $unannotated] loaded drivers unannotated, [llength $partial] partially annotated"
foreach driver [lrange [concat $unannotated $partial] 0 9] {
  say "  $driver"
}

# Constraints of the mode, with the tree's own latency. The SDC counts the block's
# port budgets from the register nearest the mean clock arrival (at_mean_arrival
# of the sign-off's SDC helper). The block's own timing, with the tiles as
# macros, takes that mean over the top's registers; in the flat netlist the
# helper would take it over the tiles' registers too, which outnumber the top's
# twelve to one and sat 31 ps later at SS in run 038. So each time the SDC
# sources the helper, its register list is limited to the top's, and the chosen
# reference registers are checked to be the top's.
proc top_registers_only {command code result op} {
  if {![string match *signoff/sdc.tcl* $command]} {
    return
  }
  if {[info commands ::clock_arrival::every_latency] ne ""} {
    rename ::clock_arrival::every_latency {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::every_latency
  proc ::clock_arrival::latencies {{skip {}}} {
    set found {}
    dict for {clock pins} [every_latency $skip] {
      dict for {pin corners} $pins {
        if {[lindex [split [sta::get_full_name $pin] /] 0] ni $::tiles} {
          dict set found $clock $pin $corners
        }
      }
    }
    return $found
  }
}
trace add execution source leave top_registers_only
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
trace remove execution source leave top_registers_only
set_propagated_clock [all_clocks]
set references [lsort [array names ::clock_arrival::chosen]]
if {![llength $references]} {
  stop "the SDC chose no reference register for the port budgets"
}
foreach key $references {
  lassign [split $key ,] clock pin
  if {[lindex [split $pin /] 0] in $tiles} {
    stop "port budgets of $clock count from $pin, inside a tile"
  }
  say "port budgets of $clock count from $pin"
}

# OpenSTA passes no rising edge through a clock gate whose test enable is held at
# 1, so shift mode runs with scan_en free. Its 10 ns period then also times the
# functional paths, which adds hold checks and no setup risk.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# boundary groups
set top_registers {}
foreach tile $tiles {
  dict set tile_registers $tile {}
}
foreach register [all_registers -cells] {
  set level [lindex [split [get_full_name $register] /] 0]
  if {$level in $tiles} {
    dict lappend tile_registers $level $register
  } else {
    lappend top_registers $register
  }
}
set all_tile_registers [concat {*}[dict values $tile_registers]]
group_path -name top_to_tile -from [concat $top_registers [all_inputs -no_clocks]] -to $all_tile_registers
group_path -name tile_to_top -from $all_tile_registers -to [concat $top_registers [all_outputs]]

# A group_path -through the tile pins also took every path inside the tiles, so each pair
# of neighbours is named by its registers. Eastward this is the key chain, westward the ring.
foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
  group_path -name key_chain -from [dict get $tile_registers $west] -to [dict get $tile_registers $east]
  group_path -name tile_ring -from [dict get $tile_registers $east] -to [dict get $tile_registers $west]
}

# clk and ring_clk share no period. Their crossings are bounded by set_max_delay.
suppress_msg 1010

# whole design
set figures {}
foreach {check delay} {setup max hold min} {
  dict set figures $check wns [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
  dict set figures $check tns [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
  dict set figures $check violators [sta::endpoint_violation_count $delay]
}

# paths across a tile boundary
proc group_figures {group delay} {
  set worst 1e30
  set total 0.0
  set violators 0
  set ends [find_timing_paths -path_group $group -path_delay $delay -group_path_count 100000 -endpoint_path_count 1]
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr violators
    }
  }
  return [list [llength $ends] $worst $total $violators]
}

say ""
say [format "%-13s %-6s %9s %10s %12s %11s" group check endpoints "wns (ps)" "tns (ps)" violators]
foreach {check delay} {setup max hold min} {
  say [format "%-13s %-6s %9s %10.1f %12.1f %11d" design $check [sta::endpoint_count] \
    [dict get $figures $check wns] [dict get $figures $check tns] [dict get $figures $check violators]]
}
set empty_groups {}
set crossing {}
foreach group {top_to_tile tile_to_top key_chain tile_ring} {
  foreach {check delay} {setup max hold min} {
    lassign [group_figures $group $delay] count worst total violators
    if {$count == 0} {
      lappend empty_groups $group/$check
      say [format "%-13s %-6s %9d %10s %12s %11s" $group $check 0 - - -]
      continue
    }
    dict lappend crossing $check $worst
    say [format "%-13s %-6s %9d %10.1f %12.1f %11d" $group $check $count $worst $total $violators]
  }
}

# Worst slack through each port group of every tile, from which the tile's
# budgets are derived. A tile pin is hierarchical here, so the slack is read
# at the leaf pins on the tile's side of its net.
proc pin_slack {tile group delay} {
  set worst 1e30
  set leaves {}
  foreach net [get_nets -quiet $tile/$group] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [string match $tile/* [get_full_name $pin]]} {
        lappend leaves $pin
      }
    }
  }
  foreach pin $leaves {
    foreach edge {rise fall} {
      set slack [get_property $pin slack_${delay}_$edge]
      if {abs($slack) < 1e20} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

say ""
say [format "%-14s %-6s %s" "tile pins" check [join [lmap tile $tiles {format %8s $tile}] ""]]
foreach group {kin_* kout_* wr_* mem_rd_data* mem_rd_en mem_rd_addr* mem_wr_* ring_in_* ring_out_*} {
  foreach {check delay} {setup max hold min} {
    set line [format "%-14s %-6s" $group $check]
    foreach tile $tiles {
      set slack [pin_slack $tile $group $delay]
      # if, not expr: expr would hand back the padded figure as a bare number
      if {$slack < 1e20} {
        append line [format %8.1f $slack]
      } else {
        append line [format %8s -]
      }
    }
    say $line
  }
}

# clock arrival, midway between early and late as the port budgets count it
set registers {}
set unclocked {}
foreach pin [all_registers -clock clk -clock_pins] {
  set register [regsub {/[^/]*$} [get_full_name $pin] {}]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {abs($early) < 1e20 && abs($late) < 1e20} {
    dict set registers $register [expr {($early + $late) / 2.0}]
  } else {
    dict set registers $register ""
    lappend unclocked $register
  }
}
say ""
say "[llength $unclocked] of [dict size $registers] clk registers have no rising clock edge"
foreach register [lrange $unclocked 0 9] {
  say "  $register"
}

proc mean_arrival {names} {
  set times [lsearch -all -inline -not -exact [lmap name $names {dict get $::registers $name}] ""]
  if {![llength $times]} {
    return -
  }
  return [format %.1f [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

set top_clk_registers [lsearch -all -inline -not -regexp [dict keys $registers] "^([join $tiles |])/"]
set top_mean [mean_arrival $top_clk_registers]

# key-chain registers capture kin_*, through hold buffers at most
proc key_registers {tile} {
  set found {}
  set nets [get_nets $tile/kin_*]
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $::registers $name]} {
        dict set found $name 1
      } elseif {[regexp {^(HB|BUF|INV)} [get_property $cell ref_name]]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    set nets $next
  }
  return [dict keys $found]
}

say ""
say [format "%-8s %9s %14s %9s %9s %14s %9s" tile "key regs" "key mean (ps)" "to west" "all regs" "all mean (ps)" "to top"]
say [format "%-8s %9s %14s %9s %9d %14s %9s" top - - - [llength $top_clk_registers] $top_mean -]
set adjacent {}
set offsets {}
set previous -
foreach tile $tiles {
  set key_clk_registers [key_registers $tile]
  set tile_clk_registers [lsearch -all -inline -glob [dict keys $registers] $tile/*]
  set key_mean [mean_arrival $key_clk_registers]
  set tile_mean [mean_arrival $tile_clk_registers]
  set step -
  if {$previous ne "-" && $key_mean ne "-"} {
    set step [format %.1f [expr {$key_mean - $previous}]]
    lappend adjacent [expr {abs($step)}]
  }
  set offset -
  if {$top_mean ne "-" && $tile_mean ne "-"} {
    set offset [format %.1f [expr {$tile_mean - $top_mean}]]
    lappend offsets [expr {abs($offset)}]
  }
  say [format "%-8s %9d %14s %9s %9d %14s %9s" $tile [llength $key_clk_registers] $key_mean $step \
    [llength $tile_clk_registers] $tile_mean $offset]
  set previous $key_mean
}

say ""
set clock_failures {}
foreach {name values count limit} [list "adjacent tiles" $adjacent 7 20 "tiles to top mean" $offsets 8 15] {
  if {[llength $values] < $count} {
    say "FAIL $name: [llength $values] of $count measured"
    lappend clock_failures $name
    continue
  }
  set worst [tcl::mathfunc::max {*}$values]
  set verdict [expr {$worst <= $limit ? "PASS" : "FAIL"}]
  say [format "%s %s: worst %.1f ps, limit %d ps" $verdict $name $worst $limit]
  if {$verdict eq "FAIL"} {
    lappend clock_failures $name
  }
}

# verdict
set failed {}
if {$skip_top_spef} {
  lappend failed "top SPEF not read"
}
if {[llength $unannotated] || [llength $partial]} {
  lappend failed "unannotated nets"
}
foreach check {setup hold} {
  if {[dict get $figures $check wns] < 0} {
    lappend failed "$check slack"
  }
}
foreach group $empty_groups {
  lappend failed "no paths in $group"
}
if {[llength $unclocked]} {
  lappend failed "registers without a rising clock"
}
lappend failed {*}$clock_failures

set summary [format "FLAT TIMING %s %s %s: setup wns %.1f ps, tns %.1f ps, %d violators, hold wns %.1f ps, tns %.1f ps, %d violators" \
  [expr {[llength $failed] ? "FAIL" : "PASS"}] $corner $mode \
  [dict get $figures setup wns] [dict get $figures setup tns] [dict get $figures setup violators] \
  [dict get $figures hold wns] [dict get $figures hold tns] [dict get $figures hold violators]]
foreach check {setup hold} {
  if {[dict exists $crossing $check]} {
    append summary [format ", crossing %s wns %.1f ps" $check [tcl::mathfunc::min {*}[dict get $crossing $check]]]
  }
}
foreach {name values} [list "adjacent skew" $adjacent "top offset" $offsets] {
  if {[llength $values]} {
    append summary [format ", %s %.1f ps" $name [tcl::mathfunc::max {*}$values]]
  }
}
if {[llength $failed]} {
  append summary " ([join $failed {, }])"
}
say ""
say $summary
close $report

# worst paths, behind the tables
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $::env(REPORT)
exit [expr {[llength $failed] ? 1 : 0}]
