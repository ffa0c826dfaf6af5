set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $::env(TOP_VT) {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string range $vt 0 end-2]_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_verilog $::env(ECO_NETLIST)
link_design tsu_top
source [file join [file dirname [info script]] cones_common.tcl]
set block [ord::get_db_block]

# changed registers by name
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    foreach pattern $::env(ECO_REGISTERS) {
      if {[string match $pattern [register_name $inst]]} {
        lappend registers $inst
        break
      }
    }
  }
}
puts "cones: [llength $registers] changed registers"
if {[llength $registers] == 0} {
  error "no register matches $::env(ECO_REGISTERS)"
}

# The fan-in of each register's D pin back to registers, tile pins and ports.
# Each net of the cones is named by the cut that drives it or by a number.
set net_keys [dict create]
proc net_key {net} {
  global net_keys
  set name [$net getName]
  if {![dict exists $net_keys $name]} {
    set cut [cut_driver $net]
    dict set net_keys $name [expr {$cut ne "" ? $cut : [list net [dict size $net_keys]]}]
  }
  return [dict get $net_keys $name]
}

set sinks {}
set nets {}
foreach inst $registers {
  set net [[$inst findITerm D] getNet]
  lappend sinks [list [register_name $inst] [net_key $net]]
  lappend nets $net
}
set cells [dict create]
dict for {name inst} [fan_in $nets] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [net_key $net]
    }
  }
  dict set cells $name [list [[$inst getMaster] getName] $pins]
}

set cuts [lsort -unique [lmap key [dict values $net_keys] {expr {[lindex $key 0] eq "net" ? [continue] : $key}}]]
puts "cones: [dict size $cells] cells, [llength $cuts] inputs"
set channel [open $::env(ECO_CONES) w]
puts $channel [list set ::cone_sinks $sinks]
puts $channel [list set ::cone_cells $cells]
close $channel
