source $::env(FLOW_DIR)/scan.tcl
scan_stitch_chains 15 15
# the chains were stitched in odb, behind the timer's back
estimate_parasitics -placement

# output port buffers
# buffer_ports ran before the chains existed, when the scan outputs were still tied low, so
# every output that is not yet driven by a buffer of its own gets one of the same cell
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_cells {}
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    dict incr port_cells [[[$driver getInst] getMaster] getName]
  } else {
    lappend unbuffered $bterm
  }
}
if {[dict size $port_cells] == 0} {
  utl::error FLW 961 "no output port buffer found to copy"
}
set port_cell [lindex [lsort -stride 2 -index 1 -integer -decreasing $port_cells] 0]
foreach bterm $unbuffered {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $port_cell -load_pins [get_ports [$bterm getName]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
}
utl::info FLW 962 "[llength $unbuffered] output ports buffered with $port_cell"

# scan input buffers
# The scan inputs were unread when buffer_ports ran. Without a buffer, the wire from the pin
# to a chain's first flop lay on the port net, outside the timing model's arcs (scan_in[11]
# hold 5.6 ps off the flat timing over 96 um), so each gets a buffer at its pin.
set scan_buffered 0
foreach bterm [$block getBTerms] {
  if {![string match "scan_in*" [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_cell -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net
  incr scan_buffered
}
utl::info FLW 964 "$scan_buffered scan inputs buffered with $port_cell"

# port buffers far from their pins
# Timing-driven placement can pull a port buffer toward its logic (118 um for cout_valid),
# which leaves the port net's wire outside the reach of a timing model's load table. A port
# buffer more than 40 um from its pin goes back to the pin, and the wire moves inside.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= 40 * $dbu} {
    continue
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 963 "$moved port buffers moved back to their pins"

# spare groups, after the chains, so that no spare flop is stitched
source $::env(FLOW_DIR)/spares.tcl
spare_insert
