# Timing of the final layout on the extraction that sign-off reads (extract.tcl on 6_final.def)

source flow/scripts/common.tcl
open_stage 6_final 1
read_spef $build/6_final.spef
# the port budgets' reference register picked again on the extracted wires (eco.tcl)
load_constraints 1
report_stage 6_final extracted
write_sdc $build/6_final.sdc
