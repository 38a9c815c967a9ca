# Parasitics of a routed stage, read from its DEF by OpenROAD's extractor
#
# The router's own extraction read port 1's hop 54 ps faster than sign-off on run s, and the final
# report 5 ps worse on run 09n, while sign-off reads the layout this way. The ECO rounds and the final
# report take these values.

set kit $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

source flow/scripts/via_resistance.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
