# Clock tree, with the macros' clock pins hung on the register tree after it

source flow/scripts/common.tcl
open_stage 3_place

set block [ord::get_db_block]

# Macro clock pins leave the clock net before the tree is built: the tree builder would give
# them a tree of their own, clocked far from the registers that launch their inputs.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [$inst getITerms] {
    if { [[$pin getMTerm] getName] in $macro_clock_pins } {
      lappend macro_clocks $pin
      $pin disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock net"

run_hook pre_cts

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew

# Leaf nets on the true clock: reached from the clock port through an even number of inverters
# and through buffers only, never through a clock gate.
proc true_clock_leaves {} {
  set leaves {}
  set queue [list [list [[[ord::get_db_block] findBTerm $::clock_port] getNet] 0]]
  while { [llength $queue] } {
    set queue [lassign $queue item]
    lassign $item net inverted
    if { !$inverted } {
      lappend leaves $net
    }
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(BUF|HB|CKBUF)} $master] } {
        set step 0
      } elseif { [regexp {^(INV|CKINV)} $master] } {
        set step 1
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend queue [list [$output getNet] [expr { $inverted ^ $step }]]
        }
      }
    }
  }
  return $leaves
}

# A macro's clock joins the tree where it clocks the registers that launch its inputs: the
# ungated leaf net of most of them, a gated register counting by the net into its gate. A strong
# buffer of its own at the pin drives the 25 fF clock pin from the level above that leaf, so the
# macro clocks with those registers and their inputs need few hold buffers.
set leaves [true_clock_leaves]

proc driver_of { net } {
  foreach pin [$net getITerms] {
    if { [$pin isOutputSignal] } {
      return $pin
    }
  }
  return ""
}

proc first_input { inst } {
  foreach pin [$inst getITerms] {
    if { [$pin isInputSignal] } {
      return $pin
    }
  }
}

proc launch_clock_net { pin } {
  set net [$pin getNet]
  for { set step 0 } { $step < 4 && $net ne "NULL" } { incr step } {
    set driver [driver_of $net]
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(SDF|DFF)} $master] } {
      set clock [[$inst findITerm CLK] getNet]
      set gate [driver_of $clock]
      if { $gate ne "" && [string match ICG* [[[$gate getInst] getMaster] getName]] } {
        set clock [[[$gate getInst] findITerm CLK] getNet]
      }
      return $clock
    }
    if { ![regexp {^(BUF|INV|HB)} $master] } {
      return ""
    }
    set net [[first_input $inst] getNet]
  }
  return ""
}

set macro_buffers 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pins {}
  foreach pin $macro_clocks {
    if { [$pin getInst] eq $inst } {
      lappend clock_pins $pin
    }
  }
  if { ![llength $clock_pins] } {
    continue
  }
  set votes {}
  foreach pin [$inst getITerms] {
    if { ![$pin isInputSignal] || [[$pin getMTerm] getName] in $macro_clock_pins } {
      continue
    }
    set net [launch_clock_net $pin]
    if { $net ne "" && $net in $leaves } {
      dict incr votes [$net getName]
    }
  }
  if { ![dict size $votes] } {
    error "cts: no register on the clock tree launches the inputs of [$inst getName]"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  set leaf_driver [[driver_of [$block findNet $best]] getInst]
  set source [[first_input $leaf_driver] getNet]
  lassign [[lindex $clock_pins 0] getAvgXY] found x y
  set name "macro_clock_buffer_$macro_buffers"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  foreach pin $clock_pins {
    $pin connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr macro_buffers
  puts "cts: [$inst getName] clocked from [$source getName], above $best\
    ([dict get $votes $best] of [tcl::mathop::+ {*}[dict values $votes]] launching registers)"
}
detailed_placement
run_hook post_cts_tree

# port budgets now follow the tree
load_constraints 1
estimate_parasitics -placement
report_stage 4_1_cts_tree

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
if { $estimate_hold_repair } {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement
estimate_parasitics -placement

run_hook post_cts
report_clock_skew > $reports/4_cts_skew.rpt
report_stage 4_cts
save_stage 4_cts
