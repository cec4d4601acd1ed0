# Input buffers that port buffering left out

# Find the clock ports of both modes, which the clock trees drive instead
set clock_ports $::env(CLOCK_PORTS)
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Buffer every other input whose net meets a cell that is not a buffer
# Port buffering passes some reset inputs by, and the sign-off wants a
# buffer between every port and its logic.
set block [ord::get_db_block]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || $name in $clock_ports } {
    continue
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if { ![string match BUF* [[[$iterm getInst] getMaster] getName]] } {
      set bare 1
    }
  }
  if { !$bare } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron] }]
  set buffer [insert_buffer -net $net -buffer_cell $::env(PORT_BUFFER_CELL) -location [list $x $y] \
    -buffer_name port_buffer -net_name port_buffer_net]
  if { [catch { set buffer_name [$buffer getName] }] } {
    set buffer_name $buffer
  }

  # Keep the buffer through later repairs
  # The repair after the clock tree removes buffers on nets with slack, and
  # took this one off rst_reg_n again.
  set_dont_touch [get_cells $buffer_name]
  puts "port buffers: $name buffered by $buffer_name at $x $y"
  incr buffered
}
puts "port buffers: $buffered inputs buffered"
