# Feed the first scan output from an inverter on a scan input port
set block [ord::get_db_block]
set buffer [$block findInst scan_out_buffer_0]
$buffer setDoNotTouch 0
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] _900000000_]
set net [odb::dbNet_create $block scan_out_fault_0]
[$buffer findITerm A] disconnect
[$inverter findITerm A] connect [[$block findBTerm {scan_in[0]}] getNet]
[$inverter findITerm Y] connect $net
[$buffer findITerm A] connect $net

# Place it on the output buffer
set box [$buffer getBBox]
$inverter setLocation [$box xMin] [$box yMin]
$inverter setPlacementStatus PLACED
