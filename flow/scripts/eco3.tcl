# Third ECO round on the second round's routed layout, with its own extraction (eco.tcl)

set eco_round 3
source flow/scripts/eco.tcl
