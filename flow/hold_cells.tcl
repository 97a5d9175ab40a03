# a database of its own, with leakage at the typical corner
set own_database [expr {[ord::get_db_block] eq "NULL"}]
if {$own_database} {
  set corners typical
  source $::env(FLOW_DIR)/libraries.tcl
  read_db $::env(DB)
}

proc relay {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# what a net reaches through buffers, inverters and delay cells
# A scan input is a flop's SI pin or, at the top, a partition's scan_in pin.
proc net_ends {net} {
  global net_ends_seen
  if {[dict exists $net_ends_seen $net]} {
    return [dict get $net_ends_seen $net]
  }
  dict set net_ends_seen $net {}
  set ends {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      dict set ends port 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[relay $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach end [dict keys [net_ends $output]] {
          dict set ends $end 1
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
      dict set ends scan 1
    } elseif {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      dict set ends scan 1
    } else {
      dict set ends other 1
    }
  }
  dict set net_ends_seen $net $ends
  return $ends
}

proc from_input_port {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL" || ![relay $source]} {
      return 0
    }
    set inst $source
  }
  return 0
}

# hold cells by the ends they pad
# A hold cell is one that hold repair inserted, whatever its size. It pads a scan shift path when
# its output reaches a scan input, a port path when it comes from an input port or reaches an
# output port, and a functional path otherwise.
set net_ends_seen {}
set hold_classes {scan 0 ports 0 functional 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]] || ![relay $inst]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set ends [expr {$output eq "NULL" ? {} : [net_ends $output]}]
  if {[dict exists $ends scan]} {
    dict incr hold_classes scan
  } elseif {[dict exists $ends port] || [from_input_port $inst]} {
    dict incr hold_classes ports
  } else {
    dict incr hold_classes functional
  }
}
puts [format "hold cells: %d scan shift, %d ports, %d functional, %d in all" \
  [dict get $hold_classes scan] [dict get $hold_classes ports] [dict get $hold_classes functional] \
  [expr [join [dict values $hold_classes] +]]]

if {$own_database} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
      incr cells
    }
  }
  puts "cells without fillers and taps: $cells"
  report_power
}
