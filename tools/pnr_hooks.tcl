# Layout tool hooks: settings and options of the router's own, sourced by flow/scripts/common.tcl

# Repair buffers nets over and into hardened blocks against neighbour switching, which no limit of
# the specification asks for: at the top it added 16,000 buffers in one global-route repair. A level
# that sets block_noise_repair to 0 goes without it.
proc tool_stage_settings {} {
  if { !$::block_noise_repair } {
    set_signoff_parts -noise_cures 0
  }
}

# Setup repair on global routes, a few cells at a time, so the Vt mix holds.
proc tool_repair_setup_routed { margin } {
  repair_timing -setup -setup_margin $margin -few_cells
}

# ECO repairs on the routed layout. The router's setup repair weighs area against slack, and at
# its default it stopped the top's ECO after 34 resizes with 119 ends still missing ("further
# steps gained less than they cost", run 09c). A level that sets eco_area_per_period lets it spend
# that much area for one percent of the period, at its high effort.
# With the worst end out of reach, the repair stopped without closing the ends that it could reach
# (run 13a: 125 ends left at -53.6 ps). A level that sets eco_close_reachable goes on with those.
proc tool_eco_settings {} {
  set options {}
  if { [info exists ::eco_area_per_period] } {
    lappend options -area_per_period $::eco_area_per_period -effort high
  }
  if { [info exists ::eco_close_reachable] && $::eco_close_reachable } {
    lappend options -close_reachable 1
  }
  if { [llength $options] } {
    set_opt_config {*}$options
  }
}
