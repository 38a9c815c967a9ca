# Second ECO round on the first round's routed layout, with its own extraction (eco.tcl)

set eco_round 2
source flow/scripts/eco.tcl
