# Lane views: supply pins of the abstract in pieces along each M6 strap
#
# The lane's cells draw their current all along its M6 straps, which the M5 straps feed every
# 2.7 um. The top's static IR analysis draws a hardened block's current at the middle of each of
# its pin shapes, so with one shape a strap it drew all of a lane's 160 mA on the lane's middle
# line, and 5 um of 0.288 um M6 between that line and the nearest M7 strap read 18 mV of drop at
# the top (sign-off of run z5). The abstract therefore gives each M6 supply strap as abutting
# pieces of about 5.4 um, one for each repeat of the lane's M5 and M6 pattern, so that the
# analysis draws the current along the strap as the cells do. The metal is the same: the pieces
# join edge to edge and cover the strap exactly.

if { $corner eq "typical" } {
  set piece_um 5.4
  set lef_file $views/$top_module.lef
  set in [open $lef_file]
  set lines [split [read $in] "\n"]
  close $in
  set pin ""
  set layer ""
  set out {}
  set pieces 0
  foreach line $lines {
    if { [regexp {^\s*PIN\s+(\S+)} $line match name] } {
      set pin $name
    } elseif { [regexp {^\s*END\s+(\S+)} $line match name] && $name eq $pin } {
      set pin ""
    }
    if { [regexp {^\s*LAYER\s+(\S+)\s*;} $line match name] } {
      set layer $name
    }
    if { ($pin eq "VDD" || $pin eq "VSS") && $layer eq "M6" &&
         [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line match indent x0 y0 x1 y1] &&
         $x1 - $x0 > $y1 - $y0 } {
      set count [expr { max(1, round(($x1 - $x0) / $piece_um)) }]
      for { set i 0 } { $i < $count } { incr i } {
        set left [expr { $i == 0 ? $x0 : $x0 + ($x1 - $x0) * $i / $count }]
        set right [expr { $i == $count - 1 ? $x1 : $x0 + ($x1 - $x0) * ($i + 1) / $count }]
        lappend out [format "%sRECT  %.3f %s %.3f %s ;" $indent $left $y0 $right $y1]
      }
      incr pieces $count
      continue
    }
    lappend out $line
  }
  if { $pieces == 0 } {
    error "rfc_lane views: no M6 supply strap found in $lef_file"
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "rfc_lane views: M6 supply straps written as $pieces pieces of about $piece_um um"
}
