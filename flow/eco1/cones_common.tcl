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
