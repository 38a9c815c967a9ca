# Parasitics of a routed stage for the ECO, read from its DEF by OpenROAD's extractor
#
# The router's own extraction read port 1's hop 54 ps faster than sign-off on run s, which reads
# the layout this way, so the ECO repairs on these values.

set kit $::env(FLOW_HOME)/platforms/asap7
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# via resistance from the kit's wire values, in ohms
set rc [open $kit/setRC.tcl]
while { [gets $rc line] >= 0 } {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line match name kohms] } {
    [[ord::get_db_tech] findLayer $name] setResistance [expr { $kohms * 1000.0 }]
  }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
