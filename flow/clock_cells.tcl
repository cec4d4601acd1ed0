# Clock buffer insertion

# Put a new buffer between a net and all of its loads, and return it
proc buffer_loads { net master buffer_name net_name } {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer_name]
  set next [odb::dbNet_create $block $net_name]
  $next setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $next
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $next
  return $buffer
}
