set_thread_count $::env(THREADS)
read_db $::env(STAGE_INPUT)
source $::env(FLOW_SCRIPTS)/corner_setup.tcl
set block [ord::get_db_block]

# Extraction rewrites each wire as one ordered tree of paths. The detailed router
# reads a path that chains several vias with every second segment on the wrong
# layer, which shows as hundreds of thousands of shorts. Each wire is therefore
# copied into the net's global wire first and put back once the parasitics are
# written.
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    [odb::dbWire_create $net 1] append $wire
  }
}

# routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(REPORT_DIR)/6_1_eco_before.spef
write_spef $spef
foreach net [$block getNets] {
  set copy [$net getGlobalWire]
  if {$copy ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    [odb::dbWire_create $net] append $copy
    odb::dbWire_destroy $copy
    $net setWireOrdered 0
  }
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::env(STAGE_NAME) 6_1_eco_before
source $::env(FLOW_SCRIPTS)/report_corners.tcl

# cells and net pins as routed
proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  dict set routed_pins [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

# Each port that meets logic gets a buffer of its own beside the pin. Inputs whose
# only loads are buffers or inverters already (most carry hold buffers) keep
# them, as do outputs that a buffer or inverter drives.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_property $clock sources]
}
set buffered {}
foreach port [get_ports *] {
  if {[lsearch -exact $clock_ports $port] >= 0} {
    continue
  }
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {!([$bterm getIoType] eq "INPUT" && [$iterm isInputSignal])
        && !([$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal])} {
      continue
    }
    set cell [lindex [get_lib_cells */[[[$iterm getMTerm] getMaster] getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
  insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -location [list $x $y] \
    -buffer_name port_buffer_[llength $buffered]
  lappend buffered [get_full_name $port]
}
puts "6_1_eco: [llength $buffered] ports buffered"

# Routed wires raise some slews past the limit that the placement estimate met.
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Cells that the repairs left as they were are locked during legalization, so only
# new and resized cells move and the routed wires keep their pins.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed $name]
      && [lindex [dict get $routed $name] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The supply pins of new cells float until they are connected, and the router then
# sees their rails as foreign metal on the power rails.
global_connect

# Nets on a new, moved or resized cell, and nets whose pins changed, lose their
# wires and are routed again from their new guides.
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
  if {[dict exists $routed $name] && [dict get $routed $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && !([dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net])} {
    dict set rerouted $name $net
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "6_1_eco: [dict size $rerouted] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/6_1_eco_congestion.rpt

# The detailed router assigns tracks to every guide it reads, even on a net that
# keeps its wires. The guides of those nets are therefore cleared, so the router
# takes only the rerouted nets.
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $rerouted [$net getName]] && [$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
write_db [file rootname $::env(STAGE_OUTPUT)]_edits.odb

detailed_route -output_drc $::env(REPORT_DIR)/6_1_eco_drc.rpt -drc_report_iter_step 1 -verbose 1

# Fill goes in after routing and holds no decap cells, because a decap cell under a
# routed wire breaks its spacing.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def

# routed parasitics after the change, on wires already written out
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(REPORT_DIR)/6_1_eco_after.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::env(STAGE_NAME) 6_1_eco_after
source $::env(FLOW_SCRIPTS)/report_corners.tcl
