# Both clock ports are cut from their nets, so no clock reaches a pin
set block [ord::get_db_block]
foreach name {clk s_axil_aclk} {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    error "the design has no port $name"
  }
  $port disconnect
}
