# Scan twins of the kit's flops

# Return the scan flop that replaces a flop master, the master itself when it
# is a scan flop already, or an empty string for a cell that is no flop.
# DFFHQN and SDFH both drive QN only, so the swap keeps the polarity.
proc scan_twin { master_name } {
  if { [regexp {^DFF([HL])QNx([123])(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    return "SDF${edge}x${drive}${suffix}"
  }
  if { [regexp {^SDF[HL]x[1-4]_ASAP7_75t_[A-Z]+$} $master_name] } {
    return $master_name
  }
  if { [regexp {^DFF} $master_name] } {
    utl::error FLW 501 "Flop master $master_name has no scan twin."
  }
  return ""
}
