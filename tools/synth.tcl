# Synthesis of one level at the slow corner

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && $::env($name) ne "" } { return $::env($name) }
  return $default
}

set synth_includes {}
set synth_parameters {}
set synth_blackboxes {}
set synth_keep_modules {}
set level [setting LEVEL]
source flow/$level/settings.tcl
set top $top_module
set out [setting SYNTH_OUT]
file mkdir $out $out/logs $out/reports

set_thread_count [setting THREADS 1]

# libraries: cells of every Vt, then the macros
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_LIBS] {*}[setting SYNTH_MACRO_LIBS]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
flow_source [setting SYNTH_WIRE_RC]

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_layout_estimate -port_buffer BUFx2_ASAP7_75t_R

# sources
set options {-ignore_assertions -unit_per_file}
foreach dir $synth_includes {
  lappend options -include $dir
}
foreach parameter $synth_parameters {
  lappend options -parameter $parameter
}
foreach box $synth_blackboxes {
  lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}[setting SYNTH_SOURCES]

# register policy
# Registers keep the names and values of the RTL, so the sign-off's RTL check can pair them,
# and never store their complement, so equivalence can name stored values.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# hierarchy
# The SRAM wrappers stay modules: each macro keeps its path (u_staging.u_stage_0/u_macro) and
# the registers that launch its inputs stay beside it in the netlist.
foreach module $synth_keep_modules {
  set_keep_hierarchy -in_place $module
}

# clock gating
set_clock_gating -cells [setting SYNTH_CLOCK_GATE] -min_bits [setting SYNTH_CLOCK_GATE_BITS 8]

# constraints
# The budgets count from the mean clock arrival by the sign-off's procedures, which lie outside the
# constraints folder, so the SDC may read there too.
read_sdc -read_dir [setting SYNTH_SDC_DIR /opt/signoff] [setting SYNTH_SDC]

synthesize -effort high -stages $out/1_synth_stages

report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_cell_usage -flat > $out/reports/synth_cells_flat.txt
report_estimate -path_count 4 > $out/reports/synth_estimate.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
report_memories > $out/reports/synth_memories.txt
report_self_check > $out/reports/synth_self_check.txt

write_netlist $out/1_synth.v
write_register_record $out/1_synth_registers.tsv
write_hints $out/1_synth_hints
write_reference -findings $out/1_synth_ref.found $out/1_synth_ref.v

# The layout reads the committed constraints; this copy goes with the netlist.
set in [open [setting SYNTH_SDC]]
set text [read $in]
close $in
set copy [open $out/1_synth.sdc w]
puts -nonewline $copy [netlist_names $text]
close $copy
