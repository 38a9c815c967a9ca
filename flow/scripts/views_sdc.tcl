# Constraints of one mode for the views, read as the sign-off command reads them and written out whole

source flow/scripts/common.tcl

set mode $::env(VIEW_MODE)
set config $::env(VIEW_CONFIG)
set views $build/views
file mkdir $views

# The port budgets' reference register is the one nearest the mean clock arrival at every corner
# loaded, so the three sign-off corners give one register for all of them.
load_libraries { slow typical fast }
read_db $build/6_final.odb
read_spef $build/6_final.spef

# the sign-off command's variables of this mode
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
dict for { name value } [dict get $config vars] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
foreach file [dict get $config sdc] {
  read_sdc $file
}
set_propagated_clock [all_clocks]

set sdc_file $views/${top_module}_$mode.sdc
write_sdc -no_timestamp $sdc_file

# The writer names the library of the first corner in every driving cell, which no session at
# another corner has, and repeats a derate for each corner's copy of a macro's view. Driving
# cells are written by cell name alone and each derate once.
set in [open $sdc_file]
set lines [split [read $in] "\n"]
close $in
set out {}
set seen {}
foreach line $lines {
  if { [string match "set_driving_cell *" $line] } {
    regsub { -library \S+} $line {} line
  }
  if { [string match "set_timing_derate *" $line] } {
    if { [dict exists $seen $line] } {
      continue
    }
    dict set seen $line 1
  }
  lappend out $line
}
set file [open $sdc_file w]
puts -nonewline $file [join $out "\n"]
close $file
