# The constraints find the AXI4-Lite clock divider's gate by its master, so repairs must not
# resize it.
foreach cell [get_fanin -to [get_ports axil_clk_out] -only_cells] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set_dont_touch $cell
    puts "rfc_top: [get_full_name $cell] kept as [get_property $cell ref_name]"
  }
}
