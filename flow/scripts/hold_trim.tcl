# Hold cells stepped down to what each path needs.
#
# The hold repair fixes an endpoint with the first cell that brings it over its
# margin, and on the input ports that is HB4xp67 wherever the path is short, even
# where HB1xp67 would do: kin_key[35] kept 70 ps of hold at FF against a 10 ps
# margin, at the cost of about 200 ps of setup at SS (run 036). Each hold cell
# whose output has less than setup_limit of setup slack is visited, worst setup
# first, and stepped down one size at a time (HB4, HB3, HB2, HB1) while the worst
# hold slack through it stays at margin or above; the step that breaks it is
# taken back. A smaller cell in the same site needs no legalization.
proc trim_hold_cells {margin setup_limit} {
  set sizes {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
  set cells {}
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(HB[1-4]xp67)(_ASAP7_75t_[A-Z]+)$} $master -> size vt]} {
      continue
    }
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $out slack_max]
    if {$setup < $setup_limit} {
      lappend cells [list $setup $inst $size $vt $out]
    }
  }
  set stepped 0
  set changed 0
  foreach entry [lsort -real -index 0 $cells] {
    lassign $entry setup inst size vt out
    set index [lsearch -exact $sizes $size]
    set kept $size
    while {$index > 0} {
      incr index -1
      set smaller [lindex $sizes $index]
      replace_cell $inst [lindex [get_lib_cells $smaller$vt] 0]
      if {[get_property $out slack_min] < $margin} {
        replace_cell $inst [lindex [get_lib_cells $kept$vt] 0]
        break
      }
      set kept $smaller
      incr stepped
    }
    if {$kept ne $size} {
      incr changed
    }
  }
  puts [format "hold trim: %d of %d hold cells under %s ps of setup stepped down, %d steps" \
    $changed [llength $cells] $setup_limit $stepped]
}
