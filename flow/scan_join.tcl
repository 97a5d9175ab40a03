proc scan_join_repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# 1 where an input pin leads to the next scan input or to a scan output port, through repeaters
# that drive nothing else
proc scan_join_branch {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
    return 1
  }
  if {![scan_join_repeater $inst]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads {}
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      lappend loads $load
    }
  }
  set ports [$net getBTerms]
  if {[llength $loads] == 0 && [llength $ports] == 1} {
    return [string match scan_out* [[lindex $ports 0] getName]]
  }
  return [expr {[llength $loads] == 1 && [llength $ports] == 0 && [scan_join_branch [lindex $loads 0]]}]
}

proc scan_join_out_buffer {inst} {
  if {![scan_join_repeater $inst] || [[$inst findITerm Y] getNet] eq "NULL"} {
    return 0
  }
  foreach bterm [[[$inst findITerm Y] getNet] getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

# the next scan input, or the input of the scan output buffer, that a net leads to through repeaters
proc scan_join_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {([[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]) ||
        [scan_join_out_buffer $inst]} {
      return $iterm
    }
    if {[scan_join_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
      set found [scan_join_next [[$inst findITerm Y] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}

# a flop of a late change joins a chain
# It goes right behind the nearest scan flop on its own clock leaf, so that its shift paths stay on
# the leaf and the padding of the path that leaves the leaf moves behind it. A spare flop is never
# the anchor, since a fix may take it out of the chain. The nets whose wires must be routed anew are
# returned, and the chain's line in the chain record is rewritten. A caller that has chosen the
# flop to follow names it as the anchor.
proc scan_join {flop chains_file {anchor NULL}} {
  set block [ord::get_db_block]

  # nearest chained flop on the same leaf
  set leaf [[$flop findITerm CLK] getNet]
  if {$leaf eq "NULL"} {
    error "[$flop getName] has no clock"
  }
  lassign [$flop getLocation] x y
  set nearest ""
  foreach iterm [expr {$anchor eq "NULL" ? [$leaf getITerms] : {}}] {
    set inst [$iterm getInst]
    if {$inst eq $flop || ![string match SDF* [[$inst getMaster] getName]] || [[$inst findITerm SI] getNet] eq "NULL" ||
        [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set length [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$nearest eq "" || $length < $nearest} {
      set nearest $length
      set anchor $inst
    }
  }
  if {$anchor ne "NULL" && [[$anchor findITerm CLK] getNet] ne $leaf} {
    error "[$anchor getName] is not on [$leaf getName], the clock leaf of [$flop getName]"
  }
  if {$anchor eq "NULL"} {
    error "no chained flop on [$leaf getName], the clock leaf of [$flop getName]"
  }

  # the pin that carries the chain on from the anchor
  # Hold padding behind the anchor moves with it where it serves the chain alone; otherwise only the
  # next scan input moves.
  set anchor_net [[$anchor findITerm QN] getNet]
  set onward NULL
  foreach iterm [$anchor_net getITerms] {
    if {[$iterm isInputSignal] && [scan_join_branch $iterm]} {
      set onward $iterm
    }
  }
  if {$onward eq "NULL"} {
    set onward [scan_join_next $anchor_net]
  }
  if {$onward eq "NULL"} {
    error "the chain ends at [$anchor getName]"
  }
  set left [$onward getNet]
  set touched [list [$anchor_net getName] [$left getName]]

  # splice
  set output [$flop findITerm QN]
  if {[$output getNet] eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $output connect $net
  }
  lappend touched [[$output getNet] getName]
  $onward disconnect
  $onward connect [$output getNet]
  set input [$flop findITerm SI]
  if {[$input getNet] ne "NULL"} {
    lappend touched [[$input getNet] getName]
    $input disconnect
  }
  $input connect $anchor_net

  # repeaters that served only the moved pin
  while {$left ne "NULL" && [llength [$left getBTerms]] == 0} {
    set loads 0
    set source NULL
    foreach iterm [$left getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$loads > 0 || $source eq "NULL" || ![scan_join_repeater $source]} {
      break
    }
    set touched [lsearch -all -inline -not -exact $touched [$left getName]]
    set next [[$source findITerm A] getNet]
    puts "removed [$source getName], which drove nothing"
    odb::dbInst_destroy $source
    odb::dbNet_destroy $left
    set left $next
    if {$left ne "NULL"} {
      lappend touched [$left getName]
    }
  }

  # chain of the anchor, by its scan output port
  set net [[$flop findITerm QN] getNet]
  set port NULL
  for {set hops 0} {$hops <= [llength [$block getInsts]]} {incr hops} {
    set next [scan_join_next $net]
    if {$next eq "NULL"} {
      puts "the chain through [$flop getName] ends at net [$net getName], which feeds [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]"
      break
    }
    set inst [$next getInst]
    if {[scan_join_out_buffer $inst]} {
      set port [lindex [[[$inst findITerm Y] getNet] getBTerms] 0]
      break
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$port eq "NULL" || ![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> chain]} {
    error "the chain through [$flop getName] reaches no scan output"
  }

  # chain record
  set handle [open $chains_file]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set found 0
  set result {}
  foreach line $lines {
    set fields [split $line " "]
    if {[lindex $fields 0] eq $chain} {
      lassign $fields index domain length inverting first last
      set length [expr {$length + 1}]
      set inverting [expr {1 - $inverting}]
      if {$last eq [$anchor getName]} {
        set last [$flop getName]
      }
      set line [join [list $index $domain $length $inverting $first $last] " "]
      set found 1
    }
    lappend result $line
  }
  if {!$found} {
    error "chain $chain is not in $chains_file"
  }
  set handle [open $chains_file w]
  puts $handle [join $result \n]
  close $handle

  puts "[$flop getName] joins chain $chain behind [$anchor getName] on [$leaf getName]"
  return [lsort -unique $touched]
}
