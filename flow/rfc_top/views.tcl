# Top views: obstructions of the abstract on the L-shaped outline only
#
# The abstract writer covers every layer over the whole bounding box, notch included, and the
# kit's technology LEF has no overlap layer to give the outline. The notch is where the HBM
# controller is placed, so each obstruction that covers the bounding box is replaced with the
# rectangles of the die's outline, and the notch stays free on every layer.

if { $corner eq "typical" } {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set points [lmap point [[$block getDieAreaPolygon] getPoints] {
    lmap value $point { expr { double($value) / $units } }
  }]

  # outline in horizontal bands between its corner heights, joined where they repeat
  set heights [lsort -real -unique [lmap point $points { lindex $point 1 }]]
  set bands {}
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    set middle [expr { ($bottom + $top) / 2.0 }]
    set crossings {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
      lassign $start x0 y0
      lassign $end x1 y1
      if { $x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1) } {
        lappend crossings $x0
      }
    }
    set crossings [lsort -real $crossings]
    foreach { left right } $crossings {
      set last [lindex $bands end]
      if { [llength $last] && [lindex $last 0] == $left && [lindex $last 2] == $right && [lindex $last 3] == $bottom } {
        lset bands end 3 $top
      } else {
        lappend bands [list $left $bottom $right $top]
      }
    }
  }
  if { [llength $bands] < 2 } {
    error "rfc_top views: the die outline gives [llength $bands] rectangle, not an L"
  }

  set box [$block getDieArea]
  set die_width [expr { double([$box dx]) / $units }]
  set die_height [expr { double([$box dy]) / $units }]
  set lef_file $views/$top_module.lef
  set in [open $lef_file]
  set lines [split [read $in] "\n"]
  close $in
  set out {}
  set in_obs 0
  set replaced 0
  foreach line $lines {
    if { [regexp {^\s*OBS\s*$} $line] } {
      set in_obs 1
    } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
      set in_obs 0
    }
    if { $in_obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line match indent x0 y0 x1 y1] &&
         $x1 - $x0 >= $die_width - 0.1 && $y1 - $y0 >= $die_height - 0.1 } {
      foreach band $bands {
        lappend out [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}$band]
      }
      incr replaced
      continue
    }
    lappend out $line
  }
  if { $replaced == 0 } {
    error "rfc_top views: no obstruction over the bounding box in $lef_file"
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $out "\n"]
  close $file
  puts "rfc_top views: $replaced obstructions written as [llength $bands] rectangles of the outline"
}
