# Scan helpers shared by the stitch after placement and the one after the tree

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# The port behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set pin [[$iterm getMTerm] getName]
        if { $pin == "CLK" || $pin == "A" } {
          set next [$iterm getNet]
        }
      }
    }
    if { $next == "NULL" } {
      return ""
    }
    set net $next
  }
  return ""
}
