read_db $::env(TOP_IN)
set block [ord::get_db_block]

# Names that a Verilog or SPEF reader cannot take back: brackets that are not
# escaped, on the scan port buffers and their nets, and nets that share their
# name with a cell, such as each clock balance buffer and its output.
proc plain {name} {
  return [regsub -all {(^|[^\\])[][]} [regsub -all {(^|[^\\])[][]} $name {\1_}] {\1_}]
}

set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] $inst
}
set renamed 0
dict for {name inst} $cells {
  set new [plain $name]
  if {$new ne $name} {
    if {[dict exists $cells $new]} {
      error "cell $name would take the name of another, $new"
    }
    $inst rename $new
    incr renamed
  }
}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] $inst
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set new [plain $name]
  if {[dict exists $cells $new]} {
    set new ${new}_net
  }
  if {$new ne $name} {
    if {[$block findNet $new] ne "NULL"} {
      error "net $name would take the name of another, $new"
    }
    $net rename $new
    incr renamed
  }
}
puts "names: $renamed cells and nets renamed"

# The trim stage marked its tile buffers dont_touch before their supplies were
# connected, and global_connect skips such a cell, so that sixteen supply pins
# were on no net in run 038. Every cell's supplies are connected here, with the
# marks lifted, since no repair follows.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
global_connect

write_db $::env(TOP_OUT)
write_def [file rootname $::env(TOP_OUT)].def
