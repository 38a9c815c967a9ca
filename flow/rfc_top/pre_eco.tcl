# Ingress clock leaves, on the extracted wires of the routed top

# The input budgets count from the mean clock arrival of all registers, and sign-off holds the
# registers of port paths to within 34 ps of it. The tree left the ingress strip along the west
# edge 32 ps late on average at SS and at FF (sign-off of run l). The
# placement estimates of the tree stage saw none of it, so this is done on the extracted wires., so each input needed hold buffers
# for that lateness at FF, which cost twice as much at SS. A late leaf buffer of the strip is driven
# from the net one level up, and kept there only if that brings its registers nearer the mean.
set block [ord::get_db_block]
set tolerance 10.0

proc rise_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

proc driver_input_net {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set inst [$pin getInst]
      if {![regexp {^(BUF|CKBUF)} [[$inst getMaster] getName]]} {
        return ""
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          return [$input getNet]
        }
      }
    }
  }
  return ""
}

proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      set pin [$inst findITerm CLK]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

proc mean_arrival {pin_names} {
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [rise_arrival $name]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

set group [$block findGroup ingress_ports]
if {$group ne "NULL"} {
  set target [mean_arrival [register_clock_pins]]
  set leaves {}
  foreach register [$group getInsts] {
    set clock [$register findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      dict lappend leaves [[$clock getNet] getName] "[$register getName]/CLK"
    }
  }
  # every late leaf is moved up at once, timed, and moved back where that did not help
  set moved {}
  set before {}
  dict for {leaf sinks} $leaves {
    dict set before $leaf [mean_arrival $sinks]
    set driver ""
    foreach pin [[$block findNet $leaf] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {[dict get $before $leaf] <= $target + $tolerance || $driver eq "" ||
        ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    set input [$driver findITerm A]
    set feed [$input getNet]
    set upper [driver_input_net $feed]
    if {$upper ne ""} {
      $input disconnect
      $input connect $upper
      dict set moved $leaf [list $input $feed $upper]
    }
  }
  set report [open $reports/ingress_clock_leaves.rpt w]
  puts $report [format "%-28s %6s %10s %10s %10s %s" leaf sinks target_ps before_ps moved_ps action]
  set kept 0
  dict for {leaf sinks} $leaves {
    set early [dict get $before $leaf]
    if {![dict exists $moved $leaf]} {
      puts $report [format "%-28s %6d %10.1f %10.1f %10s %s" $leaf [llength $sinks] $target $early - left]
      continue
    }
    lassign [dict get $moved $leaf] input feed upper
    set after [mean_arrival $sinks]
    if {abs($after - $target) < abs($early - $target)} {
      set action "driven from [$upper getName]"
      incr kept
    } else {
      $input disconnect
      $input connect $feed
      set action "moved back"
    }
    puts $report [format "%-28s %6d %10.1f %10.1f %10.1f %s" $leaf [llength $sinks] $target $early $after $action]
  }
  close $report
  puts "rfc_top: $kept of [dict size $leaves] ingress clock leaves driven one level up"
  puts "rfc_top: ingress clock leaves in $reports/ingress_clock_leaves.rpt"
}
