# Via resistance from the kit's wire values, in ohms, for OpenROAD's extractor

set rc [open $::env(FLOW_HOME)/platforms/asap7/setRC.tcl]
while { [gets $rc line] >= 0 } {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line match name kohms] } {
    [[ord::get_db_tech] findLayer $name] setResistance [expr { $kohms * 1000.0 }]
  }
}
close $rc
