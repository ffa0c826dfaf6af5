read_db $::env(STAGES_ODB)

# slow corner, parasitics before the SDC as in the clock report
suppress_message STA 1212
source [file join [file dirname [info script]] liberty.tcl]
read_cell_libraries SS $::env(STAGES_VTS)
if {[info exists ::env(STAGES_TILE_VIEWS)]} {
  read_liberty $::env(STAGES_TILE_VIEWS)/tsu_tile_ss.lib
}
read_spef $::env(STAGES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STAGES_SDC)

# The tile is read as its view was written: no driving cell on clk, and the
# slew that the top's tree brings to the tile pin.
if {[info exists ::env(STAGES_CLOCK_SLEW)]} {
  set_input_transition $::env(STAGES_CLOCK_SLEW) [get_ports clk]
}

# the named pin, or else the clk register nearest the registers' mean
set registers [lmap pin [all_registers -clock clk -clock_pins] {
  expr {[get_property [get_cells -of_objects $pin] ref_name] eq "tsu_tile" ? [continue] : $pin}
}]
set sum 0.0
foreach pin $registers {
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$sum / [llength $registers]}]
if {[info exists ::env(STAGES_TO)]} {
  set end [get_pins $::env(STAGES_TO)]
} else {
  set end [lindex [lsort -real -index 0 [lmap pin $registers {
    list [expr {abs([get_property $pin arrival_max_rise] - $mean)}] $pin
  }]] 0 1]
}

# back from the end to the clk port, one driver at a time
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  set ports [get_ports -of_objects $net -filter "direction == input"]
  if {[llength $drivers] + [llength $ports] != 1} {
    error "[get_full_name $pin] has [expr {[llength $drivers] + [llength $ports]}] drivers"
  }
  if {[llength $ports]} {
    return [list 1 [sta::find_pin [get_full_name [lindex $ports 0]]]]
  }
  return [list 0 [lindex $drivers 0]]
}

proc arrival {pin edge} {
  return [get_property $pin arrival_max_$edge]
}

# cells from the port to the end, each with its input, output and the edge there
set edge rise
set load $end
set chain {}
while {1} {
  lassign [driver_of $load] port driver
  if {$port} {
    break
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set output_edge $edge
  if {[get_property [lindex [get_lib_cells */$master] 0] is_inverter]} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  set input [get_pins -of_objects $cell -filter "direction == input && name == [expr {[string match ICG* $master] ? "CLK" : "A"}]"]
  set chain [linsert $chain 0 [list $cell $master $input $edge $driver $output_edge]]
  set load $input
}

# each row: the wire before a cell, the cell from input to output
puts [format "%-36s %-22s %8s %8s %9s" stage cell wire cell arrival]
puts [format "%-36s %-22s %8s %8s %9.1f" [get_full_name $driver] port - - [arrival $driver $edge]]
set previous [list $driver $edge]
set wires 0.0
set cells 0.0
foreach link $chain {
  lassign $link cell master input input_edge output output_edge
  set wire [expr {[arrival $input $input_edge] - [arrival {*}$previous]}]
  set delay [expr {[arrival $output $output_edge] - [arrival $input $input_edge]}]
  set wires [expr {$wires + $wire}]
  set cells [expr {$cells + $delay}]
  puts [format "%-36s %-22s %8.1f %8.1f %9.1f" [get_full_name $cell] $master $wire $delay [arrival $output $output_edge]]
  set previous [list $output $output_edge]
}
set wire [expr {[arrival $end rise] - [arrival {*}$previous]}]
set wires [expr {$wires + $wire}]
puts [format "%-36s %-22s %8.1f %8s %9.1f" [get_full_name $end] end $wire - [arrival $end rise]]
puts [format "clock stages: %d cells %.1f ps, wires %.1f ps, %s at %.1f ps with %.1f ps slew; clk registers' mean %.1f ps" \
  [llength $chain] $cells $wires [get_full_name $end] [arrival $end rise] [get_property $end slew_max_rise] $mean]

# what the top takes for the tile behind its pin
if {[info exists ::env(STAGES_TILE_VIEWS)] && [get_property [get_cells -of_objects $end] ref_name] eq "tsu_tile"} {
  source [file join [file dirname [info script]] .. top tile_clock.tcl]
  set slew [get_property $end slew_max_rise]
  set insertion [tile_insertion $::env(STAGES_TILE_VIEWS)/tsu_tile_ss.lib clk $slew]
  puts [format "clock stages: tile view insertion at %.1f ps slew %.1f ps, registers at %.1f ps" $slew $insertion \
    [expr {[arrival $end rise] + $insertion}]]
}
