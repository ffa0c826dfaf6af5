# A register is named as in the RTL, without the suffix that synthesis adds for
# its kind, since that changes with the register's enable and reset.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc register_name {inst} {
  return [regsub {\$_[A-Z0-9_]+_$} [$inst getName] ""]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the register, tile pin or port that drives a net, or nothing for a gate
proc cut_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {[is_register $inst] || [$inst isBlock]} {
    return [list pin [register_name $inst] [[$driver getMTerm] getName]]
  }
  return ""
}

# the gates behind nets, back to registers, tile pins and ports
proc fan_in {nets} {
  set cells [dict create]
  set stack $nets
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[cut_driver $net] ne ""} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[dict exists $cells [$inst getName]]} {
      continue
    }
    dict set cells [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
  return $cells
}
