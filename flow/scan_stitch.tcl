source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(OUT)/4_gplace.odb

set block [ord::get_db_block]
set chains_per_domain [expr {$::env(LEVEL) eq "kale_partition" ? 4 : 1}]
set asynchronous_ports [expr {$::env(LEVEL) eq "kale_partition" ? {} : {rst_core_n rst_reg_n}}]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver {net} {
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

# clock domain of a flop: the port at the root of its clock net, through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return unclocked
    }
    if {[string match *dbBTerm* $source]} {
      return [$source getName]
    }
    set next NULL
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return unclocked
}

# A synchronizer's first stage samples an asynchronous port or a flop of another domain directly.
# Such flops may sit inside a chain but never at its ends, so that a crossing never feeds a scan port.
proc first_stage {inst domain} {
  global asynchronous_ports
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  if {[string match *dbBTerm* $source]} {
    return [expr {[$source getName] in $asynchronous_ports}]
  }
  if {$source ne "NULL" && [string match SDF* [[$source getMaster] getName]]} {
    return [expr {[clock_root $source] ne $domain}]
  }
  return 0
}

# scan flops by domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root $inst] $inst
  }
}

proc centre_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centre_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc by_x {a b} {
  return [expr {[centre_x $a] - [centre_x $b]}]
}

proc by_y {a b} {
  return [expr {[centre_y $a] - [centre_y $b]}]
}

# chains by location
# Each domain is cut into horizontal bands of equal length, one a chain. A chain runs east along the
# upper half of its band and back west along the lower half, so both ends lie at the west edge
# beside the scan ports. This order serves placement only. After the clock tree is built, each chain
# keeps its ports, its length and its first flop, and the rest is ordered along the tree.
set chain_list {}
foreach domain [lsort [dict keys $domains]] {
  if {$domain eq "unclocked"} {
    error "[llength [dict get $domains $domain]] scan flops have no clock port"
  }
  set flops [lsort -command by_y [dict get $domains $domain]]
  set count [llength $flops]
  set bands {}
  for {set band 0} {$band < $chains_per_domain} {incr band} {
    set first [expr {$band * $count / $chains_per_domain}]
    set last [expr {($band + 1) * $count / $chains_per_domain - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set lower [lsort -decreasing -command by_x [lrange $members 0 [expr {$half - 1}]]]
    set upper [lsort -command by_x [lrange $members $half end]]
    set order [concat $upper $lower]
    foreach end {0 end} {
      set position [expr {$end eq "0" ? 0 : [llength $order] - 1}]
      set step [expr {$end eq "0" ? 1 : -1}]
      set inner $position
      while {[first_stage [lindex $order $inner] $domain]} {
        incr inner $step
      }
      if {$inner != $position} {
        set flop [lindex $order $inner]
        set order [lreplace $order $inner $inner [lindex $order $position]]
        set order [lreplace $order $position $position $flop]
      }
    }
    lappend bands $order
  }
  lappend chain_list $domain $bands
}

# scan ports in chain order
# Partition chains take scan_in[k] and scan_out[k], band by band in the order of the scan_in pins
# from south to north. At the top, the partitions' chains come first (four a partition), then the
# core chain and the register chain.
proc port_y {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(OUT)/scan_chains.txt w]
puts $report "chain domain length inverting first last"
set index [expr {$::env(LEVEL) eq "kale_partition" ? 0 : 32}]
foreach {domain bands} $chain_list {
  set ports {}
  for {set chain 0} {$chain < [llength $bands]} {incr chain} {
    lappend ports [list [expr {$index + $chain}] [port_y "scan_in\[[expr {$index + $chain}]\]"]]
  }
  set ports [lsort -integer -index 1 $ports]
  foreach order $bands port $ports {
    set chain [lindex $port 0]
    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $flop QN]
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect

    # output buffer beside the pin, since the last flop's output also drives logic
    set box [$out getBBox]
    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_net_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out connect $port_net
    if {$old ne "NULL"} {
      lappend dead_nets [$old getName]
    }
    set length [llength $order]
    puts $report "$chain $domain $length [expr {$length % 2}] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
  incr index [llength $bands]
}
close $report

# remove the ties and buffers that drove the scan outputs
while {[info exists dead_nets] && [llength $dead_nets] > 0} {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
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
  set source [driver $net]
  odb::dbNet_destroy $net
  if {$source ne "NULL" && ![string match *dbBTerm* $source]} {
    set live 0
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set live 1
      }
    }
    if {!$live} {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend dead_nets [[$iterm getNet] getName]
        }
      }
      odb::dbInst_destroy $source
    }
  }
}

# supplies of the output buffers
global_connect

puts "scan chains:"
puts [exec cat $::env(OUT)/scan_chains.txt]
write_db $::env(OUT)/5_stitch.odb
write_def $::env(OUT)/5_stitch.def
write_verilog $::env(OUT)/5_stitch.v
