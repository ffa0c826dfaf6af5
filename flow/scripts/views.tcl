read_db $::env(STAGE_INPUT)

# one corner a session, so the view takes its own clock-to-output
set tag [dict get {ss SS tt TT ff FF} $::env(VIEW_CORNER)]
source $::env(FLOW_SCRIPTS)/liberty.tcl
suppress_message STA 1212
read_cell_libraries $tag {LVT RVT SLVT}

set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(VIEW_SDC)

write_timing_model -library_name tsu_tile_$::env(VIEW_CORNER) -cell_name tsu_tile \
  $::env(VIEWS)/tsu_tile_$::env(VIEW_CORNER).lib

# The model gives the inputs no slew limit, so the top neither repairs nor checks
# the slew at a tile pin, and a 61 fF scan wire reached one at 954 ps (run 035).
# Every input meets a cell of the kit, whose pins take at most 320 ps.
set view [open $::env(VIEWS)/tsu_tile_$::env(VIEW_CORNER).lib]
set text [read $view]
close $view
if {![regsub -all {(\n( *)direction : input;)} $text "\\1\n\\2max_transition : 320;" limited]} {
  error "no input pin in the view"
}
set view [open $::env(VIEWS)/tsu_tile_$::env(VIEW_CORNER).lib w]
puts -nonewline $view $limited
close $view

# Mean late register clock arrival behind each clock pin, at a set of slews at
# the pin. The top reads it at the slew that its tree brings to each tile (60 ps
# there adds 22 ps at SS to an ideal edge's insertion), so that its balance and
# clock report see the tiles as flat timing does.
set channel [open $::env(VIEWS)/tsu_tile_$::env(VIEW_CORNER).insertion w]
foreach clock {clk ring_clk} {
  set registers [all_registers -clock $clock -clock_pins]
  set row [list $clock]
  foreach slew {0 20 40 60 80 100 120} {
    set_input_transition $slew [get_ports $clock]
    set arrivals [lmap pin $registers {get_property $pin arrival_max_rise}]
    lappend row $slew [format %.1f [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  puts $channel $row
}
close $channel

# The abstract blocks M1 to M6 over the whole tile, so the top routes over it on M7 alone.
if {$::env(VIEW_CORNER) eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS)/tsu_tile.lef
}
