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

write_sdc -no_timestamp $views/${top_module}_$mode.sdc
