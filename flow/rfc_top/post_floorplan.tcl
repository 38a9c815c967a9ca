# The constraints find the AXI4-Lite clock divider's gate by its master, so repairs must not
# resize it.
foreach cell [get_fanin -to [get_ports axil_clk_out] -only_cells] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    set_dont_touch $cell
    puts "rfc_top: [get_full_name $cell] kept as [get_property $cell ref_name]"
  }
}

# The forwarded clock leaves through a buffer of its own beside its pin, so the divider's gate
# drives the axil_clk tree and the port sees no logic but that buffer.
set block [ord::get_db_block]
set clock_port [$block findBTerm axil_clk_out]
set tree_net [$clock_port getNet]
# The tree's net keeps no name of a port, which would read as a second driver of it.
$tree_net rename axil_clk_tree
set port_net [odb::dbNet_create $block axil_clk_out_port]
$clock_port disconnect
$clock_port connect $port_net
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] axil_clk_out_buffer]
[$buffer findITerm A] connect $tree_net
[$buffer findITerm Y] connect $port_net
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
$buffer setLocation [expr {[$pin_box xMax] + 13 * $dbu}] [$pin_box yMin]
$buffer setPlacementStatus PLACED
set_dont_touch $buffer
puts "rfc_top: axil_clk_out leaves through [$buffer getName]"
