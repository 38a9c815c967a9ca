# Scan chains stitched by location after the first global placement
#
# The flops are split at the median x into one group a chain, and each group is walked in
# vertical strips, up one and down the next, so that every chain starts and ends near the south
# edge where the scan pins are. SDFH has only QN, so each flop shifts in the complement of its
# neighbour; the shift test counts the inversions.

set block [ord::get_db_block]

proc flop_location { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend flops [list $inst {*}[flop_location $inst]]
  }
}
set count [llength $flops]
if { $count < $scan_chains } {
  error "scan: $count flops for $scan_chains chains"
}

# groups of equal size, west to east
set flops [lsort -integer -index 1 $flops]
set groups {}
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  set first [expr { $chain * $count / $scan_chains }]
  set last [expr { ($chain + 1) * $count / $scan_chains - 1 }]
  lappend groups [lrange $flops $first $last]
}

proc strip_order { group strip_width } {
  set x0 [lindex [lsort -integer -index 1 $group] 0 1]
  set x1 [lindex [lsort -integer -index 1 $group] end 1]
  set strips [expr { max(2, 2 * round(($x1 - $x0) / (2.0 * $strip_width))) }]
  set width [expr { max(1.0, ($x1 - $x0 + 1.0) / $strips) }]
  set order {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set members {}
    foreach flop $group {
      set index [expr { min($strips - 1, int(([lindex $flop 1] - $x0) / $width)) }]
      if { $index == $strip } {
        lappend members $flop
      }
    }
    set direction [expr { $strip % 2 ? "-decreasing" : "-increasing" }]
    lappend order {*}[lsort -integer $direction -index 2 $members]
  }
  return $order
}

set strip_width [expr { $scan_strip_um * [$block getDbUnitsPerMicron] }]

# Flops behind one clock gate shift to each other before the chain moves on to the next gate's.
# Taken in location order alone, the line buffer's entries alternated bit by bit, and every such
# hop between two gated subtrees needed hold buffers (2,213 of 3,065 ends short at FF before the
# ECO of run s).
proc clock_gate_of { inst } {
  set net [[$inst findITerm CLK] getNet]
  if { $net ne "NULL" } {
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]] } {
        return [[$pin getInst] getName]
      }
    }
  }
  return ""
}

proc gate_order { group strip_width } {
  set members {}
  foreach flop $group {
    dict lappend members [clock_gate_of [lindex $flop 0]] $flop
  }
  set walks {}
  dict for { gate flops } $members {
    set walk [strip_order $flops $strip_width]
    lappend walks [list [lindex $walk 0 1] $walk]
  }
  set order {}
  foreach walk [lsort -integer -index 0 $walks] {
    lappend order {*}[lindex $walk 1]
  }
  return $order
}

proc output_net { inst } {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $pin connect $net
  }
  return $net
}

# A chain must not end on the first stage of a synchronizer, so such a flop moves to the front.
proc keep_off_end { order } {
  set end [lindex $order end 0]
  if { $::scan_not_last eq "" || ![string match $::scan_not_last [$end getName]] } {
    return $order
  }
  for { set index [expr { [llength $order] - 2 }] } { $index >= 0 } { incr index -1 } {
    if { ![string match $::scan_not_last [[lindex $order $index 0] getName]] } {
      return [concat [lrange $order 0 $index-1] [lrange $order $index+1 end] [list [lindex $order $index]]]
    }
  }
  error "scan: every flop of a chain matches $::scan_not_last"
}

set report [open $reports/scan_chains.txt w]
for { set chain 0 } { $chain < $scan_chains } { incr chain } {
  if { [info exists scan_gate_order] && $scan_gate_order } {
    set order [keep_off_end [gate_order [lindex $groups $chain] $strip_width]]
  } else {
    set order [keep_off_end [strip_order [lindex $groups $chain] $strip_width]]
  }
  set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
  set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]

  # A level whose chains pass a hardened block first starts each chain at the block's output on
  # the scan_out port's net, and gives the port a net of its own.
  if { $scan_chain_start eq "port_net" } {
    set previous [$scan_out getNet]
    set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
    $scan_out disconnect
    $scan_out connect $port_net
    # The block's net keeps no name of a port, which would read as a second driver of it.
    $previous rename "scan_chain_head_$chain"
  } else {
    set previous [$scan_in getNet]
  }
  foreach flop $order {
    set inst [lindex $flop 0]
    set pin [$inst findITerm SI]
    $pin disconnect
    $pin connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low; the last flop drives it through a buffer of its own.
  set old [$scan_out getNet]
  if { $scan_chain_start ne "port_net" } {
    foreach pin [$old getITerms] {
      $pin disconnect
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $old
  set last [lindex $order end 0]
  $buffer setLocation {*}[lrange [flop_location $last] 0 1]
  $buffer setPlacementStatus PLACED

  puts $report "chain $chain: [llength $order] flops, first [[lindex $order 0 0] getName], last [$last getName]"
  foreach flop $order {
    puts $report "  [[lindex $flop 0] getName]"
  }
}
close $report

remove_idle_ties

puts "scan: $count flops in $scan_chains chains, see $reports/scan_chains.txt"
