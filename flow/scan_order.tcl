set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set asynchronous_ports [expr {$::env(LEVEL) eq "kale_partition" ? {} : {rst_core_n rst_reg_n}}]

proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# scan flop at the end of a net, through the buffers and inverters that repair put there
proc scan_follower {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [scan_flop $inst]} {
      return $inst
    }
    if {[repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [scan_follower $output]
        if {$found ne "NULL"} {
          return $found
        }
      }
    }
  }
  return NULL
}

# clock port at the root of a clock net
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [net_driver $net]
    if {$source eq "NULL"} {
      return NULL
    }
    if {[string match *dbBTerm* $source]} {
      return $source
    }
    set next NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return NULL
}

# flops of a clock tree in depth-first order
# Each net's own flops come first, nearest neighbour after nearest neighbour from where the walk
# stands, then the subtrees of its buffers and clock gates, nearest first. Siblings thus follow
# each other, and a chain changes leaf only where the walk leaves one.
proc tree_walk {net} {
  global walk_order walk_at
  set flops {}
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[scan_flop $inst]} {
      if {$pin eq "CLK"} {
        lappend flops $inst
      }
      continue
    }
    if {[string match *DF* [$master getName]] || $pin ni {A CLK}} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend children [list [$output getNet] [centre $inst]]
      }
    }
  }
  while {[llength $flops] > 0} {
    set best 0
    set nearest ""
    for {set index 0} {$index < [llength $flops]} {incr index} {
      set length [distance $walk_at [centre [lindex $flops $index]]]
      if {$nearest eq "" || $length < $nearest} {
        set nearest $length
        set best $index
      }
    }
    set flop [lindex $flops $best]
    set flops [lreplace $flops $best $best]
    lappend walk_order $flop
    set walk_at [centre $flop]
  }
  while {[llength $children] > 0} {
    set best 0
    set nearest ""
    for {set index 0} {$index < [llength $children]} {incr index} {
      set length [distance $walk_at [lindex $children $index 1]]
      if {$nearest eq "" || $length < $nearest} {
        set nearest $length
        set best $index
      }
    }
    set child [lindex $children $best 0]
    set children [lreplace $children $best $best]
    tree_walk $child
  }
}

proc leaf {inst} {
  return [[[$inst findITerm CLK] getNet] getName]
}

proc chain_figures {order} {
  global units
  set changes 0
  set wire 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set flop [lindex $order $index]
    if {[leaf $previous] ne [leaf $flop]} {
      incr changes
    }
    incr wire [distance [centre $previous] [centre $flop]]
  }
  return [list $changes [expr {$wire / double($units)}]]
}

# A synchronizer's first stage samples an asynchronous port or a flop of another domain. As at the
# stitch, it may sit inside a chain but never at its end.
proc first_stage {inst domain} {
  global asynchronous_ports flop_domain
  # a synchronizer wrapper's first flop, whatever gate its reset value puts ahead of D
  if {[string match *sync_stage_0* [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set source [net_driver $net]
    if {$source eq "NULL"} {
      return 0
    }
    if {[string match *dbBTerm* $source]} {
      return [expr {[$source getName] in $asynchronous_ports}]
    }
    if {[scan_flop $source]} {
      return [expr {[dict exists $flop_domain $source] && [dict get $flop_domain $source] ne $domain}]
    }
    if {![repeater $source]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

# chains as stitched
# Each chain keeps its scan ports, its length and its first flop, so that the stitched netlist and
# the later ones share one chain record. Only the order behind the first flop changes.
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set head [scan_follower [$bterm getNet]]
  if {$head eq "NULL"} {
    continue
  }
  set tail [$block findInst scan_out_buffer_$chain]
  if {$tail eq "NULL"} {
    error "chain $chain has no scan output buffer"
  }
  set order [list $head]
  set flop $head
  while {1} {
    set next [scan_follower [[$flop findITerm QN] getNet]]
    if {$next eq "NULL"} {
      break
    }
    if {[llength $order] > [llength [$block getInsts]]} {
      error "chain $chain does not end"
    }
    lappend order $next
    set flop $next
  }
  set port [clock_port [[$head findITerm CLK] getNet]]
  if {$port eq "NULL"} {
    error "the first flop of chain $chain has no clock port"
  }
  dict set chains $chain [dict create domain [$port getName] order $order tail $tail]
}
if {[dict size $chains] == 0} {
  error "no scan chain found"
}

# every domain's flops in the order of its tree
set flop_domain {}
set domain_orders {}
dict for {chain data} $chains {
  dict set domain_heads [dict get $data domain] [lindex [dict get $data order] 0]
}
dict for {domain head} $domain_heads {
  set walk_order {}
  set walk_at [centre $head]
  tree_walk [[$block findBTerm $domain] getNet]
  foreach flop $walk_order {
    dict set flop_domain $flop $domain
  }
  dict set domain_orders $domain $walk_order
}

# the rest of each domain cut into its chains
# Every way of handing the pieces of the tree order to the chains is tried, which is cheap for the
# four chains of a domain at most, and the one with the shortest wires from the first flops and to
# the scan output buffers is taken.
proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -not -exact $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set new_orders {}
foreach domain [dict keys $domain_orders] {
  set members {}
  set heads {}
  set total 0
  dict for {chain data} $chains {
    if {[dict get $data domain] eq $domain} {
      lappend members $chain
      lappend heads [lindex [dict get $data order] 0]
      incr total [llength [dict get $data order]]
    }
  }
  set walk_order [dict get $domain_orders $domain]
  if {[llength $walk_order] != $total} {
    error "$domain: the tree reaches [llength $walk_order] scan flops, the chains hold $total"
  }
  set rest {}
  foreach flop $walk_order {
    if {$flop ni $heads} {
      lappend rest $flop
    }
  }

  set best_cost ""
  foreach permutation [permutations $members] {
    set start 0
    set cost 0
    set pieces {}
    foreach chain $permutation {
      set data [dict get $chains $chain]
      set size [expr {[llength [dict get $data order]] - 1}]
      set piece [lrange $rest $start [expr {$start + $size - 1}]]
      incr start $size
      set head [centre [lindex [dict get $data order] 0]]
      set out [centre [dict get $data tail]]
      set forward [expr {[distance $head [centre [lindex $piece 0]]] + [distance [centre [lindex $piece end]] $out]}]
      set backward [expr {[distance $head [centre [lindex $piece end]]] + [distance [centre [lindex $piece 0]] $out]}]
      if {$backward < $forward} {
        set piece [lreverse $piece]
      }
      incr cost [expr {min($forward, $backward)}]
      dict set pieces $chain $piece
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best_cost $cost
      set best_pieces $pieces
    }
  }

  dict for {chain piece} $best_pieces {
    set order [concat [lrange [dict get $chains $chain order] 0 0] $piece]
    set last [expr {[llength $order] - 1}]
    set inner $last
    while {$inner > 0 && [first_stage [lindex $order $inner] $domain]} {
      incr inner -1
    }
    if {$inner == 0} {
      error "chain $chain: every flop is a synchronizer's first stage"
    }
    if {$inner != $last} {
      set flop [lindex $order $inner]
      set order [lreplace $order $inner $inner [lindex $order $last]]
      set order [lreplace $order $last $last $flop]
    }
    dict set new_orders $chain $order
  }
}

# chains joined anew
# Every scan input hangs on the previous flop's QN net. Buffers and inverters that repair had put
# between a QN and a scan input alone are removed once nothing else hangs on them.
set old_nets {}
dict for {chain order} $new_orders {
  set previous ""
  foreach flop $order {
    if {$previous ne ""} {
      set si [$flop findITerm SI]
      set target [[$previous findITerm QN] getNet]
      if {[$si getNet] ne $target} {
        lappend old_nets [[$si getNet] getName]
        $si disconnect
        $si connect $target
      }
    }
    set previous $flop
  }
  set input [[dict get $chains $chain tail] findITerm A]
  set target [[$previous findITerm QN] getNet]
  if {[$input getNet] ne $target} {
    lappend old_nets [[$input getNet] getName]
    $input disconnect
    $input connect $target
  }
}

set removed 0
while {[llength $old_nets] > 0} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set source [net_driver $net]
  if {$source eq "NULL" || [string match *dbBTerm* $source] || ![repeater $source]} {
    continue
  }
  set input [[$source findITerm A] getNet]
  odb::dbInst_destroy $source
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend old_nets [$input getName]
  }
}

# chain record
set report [open $::env(OUT)/scan_chains.txt w]
puts $report "chain domain length inverting first last"
puts "scan chains in clock tree order:"
foreach chain [lsort -integer [dict keys $new_orders]] {
  set order [dict get $new_orders $chain]
  set data [dict get $chains $chain]
  set length [llength $order]
  lassign [chain_figures [dict get $data order]] old_changes old_wire
  lassign [chain_figures $order] changes wire
  puts $report "$chain [dict get $data domain] $length [expr {$length % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]"
  puts [format "chain %d: %d flops in %s, leaf changes %d (stitched %d), wire %.0f um (stitched %.0f um)" \
    $chain $length [dict get $data domain] $changes $old_changes $wire $old_wire]
}
close $report
puts "repeaters left without a load: $removed"
