set block [ord::get_db_block]

# OUTPUT PORT BUFFERS
# A scan output takes the net of its chain's last flop, which may feed logic as well, and setup
# repair can take out the port buffer that stood between them. Each output whose net also feeds
# cells gets a buffer of its own, under dont_touch.
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]_port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
  set port_net [odb::dbNet_create $block ${name}_net]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  incr added
}
if {$added > 0} {
  global_connect
  detailed_placement
}
utl::info FLW 941 "$added output ports given a buffer of their own"
