# The buffer with the most clock pins behind it becomes the smallest buffer
set block [ord::get_db_block]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set leaf NULL
set most 0
foreach inst [$block getInsts] {
  if { ![string match BUFx* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if { $net == "NULL" } {
    continue
  }
  set clock_pins 0
  foreach iterm [$net getITerms] {
    if { [[$iterm getMTerm] getName] == "CLK" } {
      incr clock_pins
    }
  }
  if { $clock_pins > $most } {
    set most $clock_pins
    set leaf $inst
  }
}
if { $leaf == "NULL" || $weak == "NULL" } {
  error "no buffer drives a clock pin, or BUFx2_ASAP7_75t_L is missing"
}
puts "Case: [$leaf getName] ([[$leaf getMaster] getName], $most clock pins) becomes BUFx2_ASAP7_75t_L"
$leaf swapMaster $weak
