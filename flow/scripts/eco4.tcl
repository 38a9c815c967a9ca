# Fourth ECO round on the third round's routed layout, with its own extraction (eco.tcl)

set eco_round 4
source flow/scripts/eco.tcl
