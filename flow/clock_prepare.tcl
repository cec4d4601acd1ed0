# Clock tree preparation

set block [ord::get_db_block]

# Take the SRAM clock pins off their region net. The tree builder would put
# the macros on a tree of their own, clocked far ahead of the registers, so
# they join a register leaf once the tree stands.
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set iterm [$inst findITerm clk]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    utl::error FLW 701 "Macro [$inst getName] has no clock net."
  }
  dict set ::sram_clock_nets [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "clock prepare: [dict size $::sram_clock_nets] SRAM clock pins set aside"

# Build with LVT buffers, and keep the clock gates and muxes as they are
set ::env(CTS_ARGS) [list \
  -buf_list $::env(CTS_BUF_LIST) \
  -no_gate_clones \
  -max_skew $::env(CTS_MAX_SKEW)]
